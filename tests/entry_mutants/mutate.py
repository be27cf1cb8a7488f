#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutate.py
# Mutants of the reset entry gates, run on the bench
# ----------------------------------------------------------------------------
"""Build one bench for each mutant of the release 1.4 copy's reset entry
gates and run every test of its design description. Every mutant must fail
a test, and the copy itself must pass them all.

usage: mutate.py SOURCE_COPY WORK_FOLDER [MUTANT...]
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "holdoff_mutants"))
import mutate as bench  # noqa: E402

# Name, file, original text, mutated text. Each original occurs exactly once.
bench.MUTANTS = [
    ("ready_ungated", "rtl/tad_ingress.sv",
     "assign desc_ready = ready_q & rst_n;",
     "assign desc_ready = ready_q;"),
    ("pready_ungated", "rtl/tad_apb_slave.sv",
     "assign port_pready  = pready & rst_n;",
     "assign port_pready  = pready;"),
    ("pslverr_ungated", "rtl/tad_apb_slave.sv",
     "assign port_pslverr = pslverr & rst_n;",
     "assign port_pslverr = pslverr;"),
    ("prdata_ungated", "rtl/tad_apb_slave.sv",
     "assign port_prdata  = prdata & {32{rst_n}};",
     "assign port_prdata  = prdata;"),
    ("prdata_low_bits_ungated", "rtl/tad_apb_slave.sv",
     "assign port_prdata  = prdata & {32{rst_n}};",
     "assign port_prdata  = prdata & {{30{rst_n}}, 2'b11};"),
]
bench.EQUIVALENT = set()

if __name__ == "__main__":
    bench.main()
