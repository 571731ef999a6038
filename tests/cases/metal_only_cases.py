#!/usr/bin/env python3
"""Cases of the metal-only check (flow/check_metal_only.py).

Each case edits tests/cases/metal_only_base.def in a temporary folder and
runs the check against the base. Three cases are metal-only changes and must
pass; every other case must fail with its own reason. The script fails if
any case gets another verdict or reason.

usage: metal_only_cases.py --tech-lef LEF
"""

import argparse
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
BASE = os.path.join(HERE, "metal_only_base.def")
CHECK = os.path.join(HERE, "..", "..", "flow", "check_metal_only.py")

REROUTE_OLD = """    - a ( u_logic Y ) ( u_reg D ) + USE SIGNAL
      + ROUTED M2 ( 2300 1200 ) ( 3300 * )
      NEW M1 ( 2300 1200 ) VIA12
      NEW M1 ( 3300 1200 ) VIA12 ;
    - spare_g0_tie_hi ( spare_g0_tiehi_2 H ) ( spare_g0_nand_1 A ) ( spare_g0_nand_1 B ) + USE SIGNAL"""
# The spare NAND2's B input leaves its tie and joins net a, which is routed
# again on M2 to M4; the spare's output drives a new net on M5 to M7.
REROUTE_NEW = """    - a ( u_logic Y ) ( u_reg D ) ( spare_g0_nand_1 B ) + USE SIGNAL
      + ROUTED M2 ( 2300 1200 ) ( 3300 * )
      NEW M3 ( 3300 1200 ) ( * 1800 )
      NEW M4 ( 3300 1800 ) ( 5600 * )
      NEW M3 ( 5600 1800 ) ( * 1200 )
      NEW M1 ( 2300 1200 ) VIA12
      NEW M1 ( 3300 1200 ) VIA12
      NEW M2 ( 3300 1200 ) VIA23
      NEW M3 ( 3300 1800 ) VIA34
      NEW M3 ( 5600 1800 ) VIA34
      NEW M2 ( 5600 1200 ) VIA23
      NEW M1 ( 5600 1200 ) VIA12 N ;
    - eco_n1 ( spare_g0_nand_1 Y ) + USE SIGNAL
      + ROUTED M5 ( 5700 1200 ) ( * 2000 )
      NEW M6 ( 5700 2000 ) ( 6500 * )
      NEW M7 ( 6500 2000 ) ( * 3000 )
      NEW M4 ( 5700 1200 ) VIA45
      NEW M5 ( 5700 2000 ) VIA56
      NEW M6 ( 6500 2000 ) VIA67 ;
    - spare_g0_tie_hi ( spare_g0_tiehi_2 H ) ( spare_g0_nand_1 A ) + USE SIGNAL"""

Y_VIA = "      NEW M1 ( 3400 1200 ) VIA12 ;"

# name: (list of (old, new) edits, expected exit status, expected text)
CASES = {
    "same": ([], 0, "PASS"),
    "spare_wired_in": ([(REROUTE_OLD, REROUTE_NEW), ("NETS 4 ;", "NETS 5 ;")], 0, "nets: 2 changed, 1 added"),
    "cell_moved": ([("u_logic NAND2x1_ASAP7_75t_R + PLACED ( 2160 1080 )",
                     "u_logic NAND2x1_ASAP7_75t_R + PLACED ( 2214 1080 )")], 1, "COMPONENTS: 1 changed"),
    "cell_flipped": ([("PLACED ( 3240 1080 ) FS", "PLACED ( 3240 1080 ) S")], 1, "COMPONENTS: 1 changed"),
    "spare_resized": ([("spare_g0_nand_1 NAND2x1_ASAP7_75t_R", "spare_g0_nand_1 NAND2x2_ASAP7_75t_R")],
                      1, "COMPONENTS: 1 changed, first spare_g0_nand_1"),
    "spare_swapped_lvt": ([("spare_g0_nand_1 NAND2x1_ASAP7_75t_R", "spare_g0_nand_1 NAND2x1_ASAP7_75t_L")],
                          1, "COMPONENTS: 1 changed"),
    "cell_added": ([("COMPONENTS 7 ;", "COMPONENTS 8 ;\n    - eco_buf BUFx2_ASAP7_75t_R + PLACED ( 7020 1080 ) FS ;")],
                   1, "COMPONENTS: 1 added, first eco_buf"),
    "decap_removed": ([("COMPONENTS 7 ;", "COMPONENTS 6 ;"),
                       ("    - FILLER_0_1 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 4320 1080 ) FS ;\n", "")],
                      1, "COMPONENTS: 1 removed, first FILLER_0_1"),
    "wire_on_m8": ([(Y_VIA, "      NEW M8 ( 3400 2700 ) ( 3400 3000 )\n" + Y_VIA)], 1, "first y on M8"),
    "via_v7": ([(Y_VIA, "      NEW M7 ( 3400 2700 ) VIA78\n" + Y_VIA)], 1, "first y on M8,V7"),
    "generated_via_v7": ([(Y_VIA, "      NEW M7 ( 3400 2700 ) via7_8_544_288_4_7_78_78\n" + Y_VIA)], 1, "first y on M8,V7"),
    "unknown_via": ([(Y_VIA, "      NEW M2 ( 3400 2700 ) VIA_NOWHERE\n" + Y_VIA)], 1, "uses via VIA_NOWHERE"),
    "clock_rerouted": ([("      NEW M4 ( 3300 2700 ) ( 6600 * )", "      NEW M4 ( 3300 2754 ) ( 6600 * )")],
                       1, "1 clock nets rerouted with the same pins, first clk"),
    "clock_pin_moved": ([("( u_reg CLK ) ( spare_g0_sdfhx1_0 CLK ) + USE CLOCK", "( u_reg CLK ) + USE CLOCK"),
                         ("      NEW M4 ( 3300 2700 ) ( 6600 * )\n", ""),
                         ("      NEW M3 ( 6600 1500 ) ( * 2700 )\n", ""),
                         ("      NEW M3 ( 6600 2700 ) VIA34\n", ""),
                         ("      NEW M2 ( 6600 1500 ) VIA23\n", ""),
                         ("      NEW M1 ( 6600 1500 ) VIA12 ;", ""),
                         ("      NEW M1 ( 3300 1200 ) VIA12\n", "      NEW M1 ( 3300 1200 ) VIA12 ;\n"),
                         ("NETS 4 ;", "NETS 5 ;\n    - eco_clk ( spare_g0_sdfhx1_0 CLK ) + USE CLOCK\n"
                          "      + ROUTED M2 ( 6600 1500 ) ( 6700 * )\n      NEW M1 ( 6600 1500 ) VIA12 ;")],
                        0, "(1 clock nets with moved pins, 0 clock nets rerouted"),
    "rail_changed": ([("FOLLOWPIN ( 1080 1080 ) ( 9720 1080 )", "FOLLOWPIN ( 1080 1080 ) ( 9666 1080 )")],
                     1, "SPECIALNETS: 1 changed, first VSS"),
    "strap_changed": ([("NEW M8 1600 + SHAPE STRIPE", "NEW M8 1200 + SHAPE STRIPE")], 1, "SPECIALNETS: 1 changed, first VDD"),
    "port_moved": ([("+ PLACED ( 10800 2700 ) N ;", "+ PLACED ( 10800 2754 ) N ;")], 1, "PINS: 1 changed, first y"),
    "outline_changed": ([("DIEAREA ( 0 0 ) ( 10800 5400 )", "DIEAREA ( 0 0 ) ( 10854 5400 )")], 1, "header differs"),
    "row_changed": ([("ROW ROW_1 asap7sc7p5t 1080 1350 N", "ROW ROW_1 asap7sc7p5t 1134 1350 N")], 1, "header differs"),
    "count_wrong": ([("NETS 4 ;", "NETS 5 ;")], 1, "announces 5 statements and holds 4"),
    "truncated": ([("END NETS\nEND DESIGN\n", "")], 1, "section NETS has no END"),
    "no_end_design": ([("END DESIGN\n", "")], 1, "no END DESIGN"),
    "open_statement": ([(Y_VIA, "      NEW M1 ( 3400 1200 ) VIA12")], 1, "not closed by ';'"),
    "no_specialnets": ([("SPECIALNETS 2 ;", "XSPECIAL 2 ;")], 1, "unknown section"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()
    with open(BASE) as handle:
        base = handle.read()
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, (edits, status, text) in CASES.items():
            changed = base
            for old, new in edits:
                if changed.count(old) != 1:
                    print(f"metal-only case {name}: FAIL, its edit does not match the base once: {old[:60]!r}")
                    failures += 1
                    break
                changed = changed.replace(old, new)
            else:
                path = os.path.join(folder, f"{name}.def")
                with open(path, "w") as handle:
                    handle.write(changed)
                run = subprocess.run([sys.executable, CHECK, "--tech-lef", args.tech_lef, BASE, path],
                                     capture_output=True, text=True)
                output = run.stdout + run.stderr
                if run.returncode != status or text not in output:
                    print(f"metal-only case {name}: FAIL, exit {run.returncode} (expected {status}),"
                          f" '{text}' {'found' if text in output else 'not found'} in:\n{output}")
                    failures += 1
                else:
                    print(f"metal-only case {name}: {'passes' if status == 0 else 'fails'} as expected"
                          f" ({next(line for line in output.splitlines() if text in line).strip()[:110]})")
        missing = os.path.join(folder, "missing.def")
        run = subprocess.run([sys.executable, CHECK, "--tech-lef", args.tech_lef, BASE, missing],
                             capture_output=True, text=True)
        if run.returncode != 1 or "cannot read" not in run.stdout:
            print(f"metal-only case missing_file: FAIL, exit {run.returncode}: {run.stdout}{run.stderr}")
            failures += 1
        else:
            print("metal-only case missing_file: fails as expected")
    total = len(CASES) + 1
    if failures:
        print(f"metal-only cases: FAIL, {failures} of {total} cases got another verdict")
        return 1
    passing = sum(1 for _, status, _ in CASES.values() if status == 0)
    print(f"metal-only cases: PASS, {total} cases, {passing} metal-only changes passed and {total - passing} others failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
