#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutate.py
# Mutants of the alarm hold-off logic, run on the bench
# ----------------------------------------------------------------------------
"""Build one bench for each mutant of the patched copy's new logic and run
every test of its design description. Every mutant must fail a test, and
the copy itself must pass them all.

usage: mutate.py SOURCE_COPY WORK_FOLDER [MUTANT...]
"""

import json
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Name, file, original text, mutated text. Each original occurs exactly once.
MUTANTS = [
    ("compare_greater", "rtl/tad_entropy_check.sv",
     "admit_a      <= count >= min_n;",
     "admit_a      <= count > min_n;"),
    ("admit_dropped", "rtl/tad_entropy_check.sv",
     "alarm <= lane_enable && admit_c1 && (above_band || below_band);",
     "alarm <= lane_enable && (above_band || below_band);"),
    ("stage_skipped", "rtl/tad_entropy_check.sv",
     "admit_c1     <= admit_m2;",
     "admit_c1     <= admit_m1;"),
    ("compare_low_byte", "rtl/tad_entropy_check.sv",
     "admit_a      <= count >= min_n;",
     "admit_a      <= count >= {8'h0, min_n[7:0]};"),
    ("bit0_stuck_0", "rtl/tad_core_regs.sv",
     "min_n <= held_data[15:0];",
     "min_n <= {held_data[15:1], 1'b0};"),
    ("bit9_stuck_1", "rtl/tad_core_regs.sv",
     "min_n <= held_data[15:0];",
     "min_n <= {held_data[15:10], 1'b1, held_data[8:0]};"),
    ("address_0x007", "rtl/tad_pkg.sv",
     "REG_ALARM_HOLDOFF  = 10'h006;",
     "REG_ALARM_HOLDOFF  = 10'h007;"),
    ("readback_swap", "rtl/tad_core_regs.sv",
     "read_value = {16'h0, min_n};",
     "read_value = {16'h0, min_n[7:0], min_n[15:8]};"),
    ("reset_value_1", "rtl/tad_pkg.sv",
     "MIN_N_RESET         = 16'h0000;",
     "MIN_N_RESET         = 16'h0001;"),
    ("reset_not_loaded", "rtl/tad_core_regs.sv",
     ".enable      (min_n_write | !rst_n),",
     ".enable      (min_n_write),"),
    ("write_on_lane_enable", "rtl/tad_core_regs.sv",
     "assign min_n_write         = write_accepted && held_address == REG_ALARM_HOLDOFF;",
     "assign min_n_write         = write_accepted && held_address == REG_LANE_ENABLE;"),
    ("write_accepted_ignored", "rtl/tad_core_regs.sv",
     "assign min_n_write         = write_accepted && held_address == REG_ALARM_HOLDOFF;",
     "assign min_n_write         = execute && held_address == REG_ALARM_HOLDOFF;"),
    ("lane1_min_n_zero", "rtl/narok_tad.sv",
     "    .lane_enable     (lane_enable[1]),\n    .min_n           (min_n),",
     "    .lane_enable     (lane_enable[1]),\n    .min_n           (16'h0),"),
    ("unmapped_again", "rtl/tad_core_regs.sv",
     "      REG_ALARM_HOLDOFF: begin\n        read_value = {16'h0, min_n};\n      end\n",
     ""),
    # Compares one stage later with the descriptor's own N. The switch point
    # moves by one descriptor, which section 10 allows, so no test can fail.
    ("stage_later_equivalent", "rtl/tad_entropy_check.sv",
     "admit_m1        <= admit_a;",
     "admit_m1        <= count_a >= min_n;"),
]


# Compares one stage later with the descriptor's own N, which moves the
# switch point of a MIN_N write by one descriptor. Interface section 10
# allows that, so no test can fail it, and it is not counted.
EQUIVALENT = {"stage_later_equivalent"}


def make_copy(source, work, name, file_name, original, mutated):
    folder = work / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(source / "rtl", folder / "rtl")
    for entry in ("tb", "tests", "design.json"):
        (folder / entry).symlink_to((source / entry).resolve())
    if file_name:
        path = folder / file_name
        text = path.read_text()
        if text.count(original) != 1:
            sys.exit(f"mutate.py: {name}: original text found {text.count(original)} times")
        path.write_text(text.replace(original, mutated))
    return folder


def build(folder):
    sources = ["rtl/tad_pkg.sv", "rtl/narok_tad.sv"]
    sources += sorted(str(path.relative_to(folder)) for path in (folder / "rtl").glob("*.sv")
                      if path.name not in ("tad_pkg.sv", "narok_tad.sv"))
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--Mdir", "obj", "--cc", "--main", "--exe", "--prefix", "Vbench",
               "--top-module", "tad_tb", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "-Itb/models", "-Itb", "-Irtl", "-I.", str(HERE / "icg_model.sv"), *sources,
               *sorted(str(path.relative_to(folder)) for path in (folder / "tb" / "models").glob("*.sv")),
               "tb/tad_tb_pkg.sv", "tb/tad_tb.sv", "--build", "-j", "4"]
    with open(folder / "build.log", "w") as log:
        return subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode == 0


def run_tests(folder):
    runs = json.loads((folder / "design.json").read_text())["bench"]["plusargs"]

    def run(arguments):
        log = folder / ("run_" + arguments.replace("+", "").replace("=", "_").replace(" ", "_") + ".log")
        with open(log, "w") as output:
            subprocess.run(["timeout", "300", str(folder / "obj" / "bench"), "+verilator+seed+1",
                            *arguments.split(), "+period_ns=0.889"], cwd=folder, stdout=output,
                           stderr=subprocess.STDOUT)
        passed = any(line.startswith("BENCH PASS") for line in log.read_text().splitlines())
        return arguments, passed

    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(run, runs))
    return [arguments for arguments, passed in results if not passed]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    source = Path(sys.argv[1]).resolve()
    work = Path(sys.argv[2]).resolve()
    chosen = set(sys.argv[3:])
    work.mkdir(parents=True, exist_ok=True)

    # The copy itself
    folder = make_copy(source, work, "unmutated", None, None, None)
    if not build(folder):
        sys.exit(f"MUTANTS FAIL the unmutated copy does not build, see {folder / 'build.log'}")
    failed = run_tests(folder)
    if failed:
        sys.exit(f"MUTANTS FAIL the unmutated copy fails {' '.join(failed)}")
    print("unmutated                passes every test", flush=True)

    survivors = []
    table = []
    for name, file_name, original, mutated in MUTANTS:
        if chosen and name not in chosen:
            continue
        folder = make_copy(source, work, name, file_name, original, mutated)
        if not build(folder):
            verdict, failed = "build failed", []
        else:
            failed = run_tests(folder)
            verdict = "killed" if failed else "survived"
        table.append({"mutant": name, "verdict": verdict, "failed": failed})
        print(f"{name:<24} {verdict:<12} {' '.join(failed)}", flush=True)
        if verdict != "killed" and name not in EQUIVALENT:
            survivors.append(name)

    (work / "table.json").write_text(json.dumps(table, indent=1) + "\n")
    if survivors:
        sys.exit(f"MUTANTS FAIL not killed: {' '.join(survivors)}")
    equivalent = [row["mutant"] for row in table if row["mutant"] in EQUIVALENT]
    print(f"MUTANTS PASS {len(table)} mutants, every one killed"
          + (f" but the equivalent {' '.join(equivalent)}" if equivalent else ""))


if __name__ == "__main__":
    main()
