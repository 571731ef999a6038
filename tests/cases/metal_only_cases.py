#!/usr/bin/env python3
"""Cases of the metal-only check: each edits a base DEF and must get its verdict and reason."""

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

CLOCK_BASE = os.path.join(HERE, "metal_only_clock_base.def")

# The spare flop leaves clk_leaf, which loses only the stub to its pin.
LEAF_HEAD = "( clkbuf Y ) ( u_reg_a CLK ) ( u_reg_b CLK ) ( spare_g0_sdfhx1_0 CLK ) + USE CLOCK"
LEAF_STUB = [("( u_reg_b CLK ) ( spare_g0_sdfhx1_0 CLK ) + USE CLOCK", "( u_reg_b CLK ) + USE CLOCK"),
             ("      NEW M4 ( 5000 2700 ) ( 7000 * )\n", ""),
             ("      NEW M3 ( 7000 1500 ) ( * 2700 )\n", ""),
             ("      NEW M3 ( 7000 2700 ) VIA34\n", ""),
             ("      NEW M2 ( 7000 1500 ) VIA23\n", ""),
             ("      NEW M1 ( 5000 1200 ) VIA12\n      NEW M1 ( 7000 1500 ) VIA12 ;", "      NEW M1 ( 5000 1200 ) VIA12 ;")]
# The same, with the trunk from u_reg_a to u_reg_b moved up a track.
LEAF_TRUNK = LEAF_STUB[:1] + [
    ("      NEW M4 ( 3000 2700 ) ( 5000 * )\n      NEW M4 ( 5000 2700 ) ( 7000 * )\n",
     "      NEW M4 ( 3000 2700 ) ( * 2754 )\n      NEW M4 ( 3000 2754 ) ( 5000 * )\n"),
    ("      NEW M3 ( 5000 1200 ) ( * 2700 )\n      NEW M3 ( 7000 1500 ) ( * 2700 )\n",
     "      NEW M3 ( 5000 1200 ) ( * 2754 )\n"),
    ("      NEW M3 ( 5000 2700 ) VIA34\n      NEW M3 ( 7000 2700 ) VIA34\n", "      NEW M3 ( 5000 2754 ) VIA34\n")] + LEAF_STUB[4:]
# The spare flop joins hclk_leaf, which gains only a branch to it. The trunk
# segment that the branch leaves from is split in two, as a router writes it.
HCLK_BRANCH = [("( u_sync_a CLK ) ( u_sync_b CLK ) + USE CLOCK",
                "( u_sync_a CLK ) ( u_sync_b CLK ) ( spare_g0_sdfhx1_0 CLK ) + USE CLOCK"),
               ("      NEW M4 ( 3500 4200 ) ( 6000 * )\n",
                "      NEW M4 ( 3500 4200 ) ( 4500 * )\n      NEW M4 ( 4500 4200 ) ( 6000 * )\n"
                "      NEW M3 ( 4500 1500 ) ( * 4200 )\n      NEW M2 ( 4500 1500 ) ( 7000 * )\n"
                "      NEW M3 ( 4500 4200 ) VIA34\n      NEW M2 ( 4500 1500 ) VIA23\n      NEW M1 ( 7000 1500 ) VIA12\n")]
# The same, with the trunk beyond u_sync_a moved up a track.
HCLK_TRUNK = HCLK_BRANCH[:1] + [
    ("      NEW M4 ( 3500 4200 ) ( 6000 * )\n      NEW M3 ( 1000 3800 ) ( * 4200 )\n"
     "      NEW M3 ( 3500 3800 ) ( * 4200 )\n      NEW M3 ( 6000 3800 ) ( * 4200 )\n",
     "      NEW M4 ( 3500 4254 ) ( 6000 * )\n      NEW M3 ( 1000 3800 ) ( * 4200 )\n"
     "      NEW M3 ( 3500 3800 ) ( * 4254 )\n      NEW M3 ( 6000 3800 ) ( * 4254 )\n"
     "      NEW M3 ( 4500 1500 ) ( * 4254 )\n      NEW M2 ( 4500 1500 ) ( 7000 * )\n"
     "      NEW M3 ( 4500 4254 ) VIA34\n      NEW M2 ( 4500 1500 ) VIA23\n      NEW M1 ( 7000 1500 ) VIA12\n"),
    ("      NEW M3 ( 6000 4200 ) VIA34\n", "      NEW M3 ( 3500 4254 ) VIA34\n      NEW M3 ( 6000 4254 ) VIA34\n")]
# A second piece of new wiring, a jog off the trunk that reaches no pin
EXTRA_JOG = [("      NEW M3 ( 1000 4200 ) VIA34\n",
              "      NEW M3 ( 1000 4200 ) VIA34\n      NEW M4 ( 2000 4200 ) ( * 4500 )\n")]

# name: (base, list of (old, new) edits, expected exit status, expected text)
CASES = {
    "same": (BASE, [], 0, "PASS"),
    "spare_wired_in": (BASE, [(REROUTE_OLD, REROUTE_NEW), ("NETS 4 ;", "NETS 5 ;")], 0, "nets in all: 2 changed, 1 added"),
    "clock_rerouted": (BASE, [("      NEW M4 ( 3300 2700 ) ( 6600 * )", "      NEW M4 ( 3300 2754 ) ( 6600 * )")],
                       1, "1 clock nets rerouted with the same pins, first clk"),
    "clock_pin_moved": (BASE, [("( u_reg CLK ) ( spare_g0_sdfhx1_0 CLK ) + USE CLOCK", "( u_reg CLK ) + USE CLOCK"),
                               ("      NEW M4 ( 3300 2700 ) ( 6600 * )\n", ""),
                               ("      NEW M3 ( 6600 1500 ) ( * 2700 )\n", ""),
                               ("      NEW M3 ( 6600 2700 ) VIA34\n", ""),
                               ("      NEW M2 ( 6600 1500 ) VIA23\n", ""),
                               ("      NEW M1 ( 6600 1500 ) VIA12 ;", ""),
                               ("      NEW M1 ( 3300 1200 ) VIA12\n", "      NEW M1 ( 3300 1200 ) VIA12 ;\n"),
                               ("NETS 4 ;", "NETS 5 ;\n    - eco_clk ( spare_g0_sdfhx1_0 CLK ) + USE CLOCK\n"
                                "      + ROUTED M2 ( 6600 1500 ) ( 6700 * )\n      NEW M1 ( 6600 1500 ) VIA12 ;")],
                        0, "1 with moved pins (1 piece of wiring removed, 0 added)"),
    "clock_resegmented": (CLOCK_BASE, [("      + ROUTED M4 ( 1000 2700 ) ( 3000 * )\n      NEW M4 ( 3000 2700 ) ( 5000 * )\n",
                                        "      + ROUTED M4 ( 1000 2700 ) ( 5000 * )\n")],
                          0, "4 keep their routing"),
    "clock_pin_moved_between_leaves": (CLOCK_BASE, LEAF_STUB + HCLK_BRANCH, 0,
                                       "2 with moved pins (1 piece of wiring removed, 1 added)"),
    "clock_trunk_rerouted_gaining": (CLOCK_BASE, LEAF_STUB + HCLK_TRUNK, 1,
                                     "clock net hclk_leaf with moved pins lost wiring that meets the kept wiring at 2 points"),
    "clock_trunk_rerouted_losing": (CLOCK_BASE, LEAF_TRUNK + HCLK_BRANCH, 1,
                                    "clock net clk_leaf with moved pins lost wiring that meets the kept wiring at 2 points"),
    "clock_extra_branch": (CLOCK_BASE, LEAF_STUB + HCLK_BRANCH + EXTRA_JOG, 1,
                           "clock net hclk_leaf gained 2 pieces of wiring for 1 gained pin"),
    "clock_extension_changed": (CLOCK_BASE, [("NEW M3 ( 1000 1500 ) ( * 2700 )", "NEW M3 ( 1000 1500 0 ) ( * 2700 )")],
                                1, "1 clock nets rerouted with the same pins, first clk_leaf"),
    "clock_use_changed": (CLOCK_BASE, [("( u_sync_b CLK ) + USE CLOCK", "( u_sync_b CLK ) + USE SIGNAL")],
                          1, "clock net hclk_leaf changed its attributes"),
    "clock_net_missing": (CLOCK_BASE, [("NETS 4 ;", "NETS 3 ;"),
                                       ("    - hclk ( PIN hclk ) ( hclkbuf A ) + USE CLOCK\n      + ROUTED M4 ( 0 3800 ) ( 900 * )\n"
                                        "      NEW M3 ( 900 3800 ) VIA34\n      NEW M2 ( 900 3800 ) VIA23\n"
                                        "      NEW M1 ( 900 3800 ) VIA12 ;\n", "")],
                          1, "1 clock nets of the base are missing, first hclk"),
    "unknown_via": (BASE, [(Y_VIA, "      NEW M2 ( 3400 2700 ) VIA_NOWHERE\n" + Y_VIA)], 1, "uses via VIA_NOWHERE"),
    "count_wrong": (BASE, [("NETS 4 ;", "NETS 5 ;")], 1, "announces 5 statements and holds 4"),
    "truncated": (BASE, [("END NETS\nEND DESIGN\n", "")], 1, "section NETS has no END"),
    "no_end_design": (BASE, [("END DESIGN\n", "")], 1, "no END DESIGN"),
    "open_statement": (BASE, [(Y_VIA, "      NEW M1 ( 3400 1200 ) VIA12")], 1, "not closed by ';'"),
    "unknown_section": (BASE, [("SPECIALNETS 2 ;", "XSPECIAL 2 ;")], 1, "unknown section"),
    "bad_point": (CLOCK_BASE, [("NEW M3 ( 1000 1500 ) ( * 2700 )", "NEW M3 ( 1000 1500 ) ( * 27x0 )")],
                  1, "has the point '( * 27x0 )'"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, (base_path, edits, status, text) in CASES.items():
            with open(base_path) as handle:
                changed = handle.read()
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
                run = subprocess.run([sys.executable, CHECK, "--tech-lef", args.tech_lef, base_path, path],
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
    passing = sum(1 for _, _, status, _ in CASES.values() if status == 0)
    print(f"metal-only cases: PASS, {total} cases, {passing} metal-only changes passed and {total - passing} others failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
