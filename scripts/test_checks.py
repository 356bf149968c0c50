#!/usr/bin/env python3
"""Flow check cases."""

import os
import shlex
import subprocess
import sys

ROUTER = shlex.split(os.environ.get("PNR_COMMAND", "")) + ["flow/common/check_case.tcl"]
TECH_LEF = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(os.path.dirname(TECH_LEF), f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
ECO_COUNT = ["scripts/eco_count.py", "--settings", "tests/cases/flow_spares_settings.mk", "--lef", TECH_LEF, *CELL_LEFS,
             "tests/cases/flow_final_block.lef", "--liberty-dir", os.path.join(os.path.dirname(os.path.dirname(TECH_LEF)), "lib", "NLDM"),
             "--spef", "tests/cases/flow_spef_good.spef", "--timing-script", "flow/topo_top/eco_count.tcl",
             "--tile-lib", "tests/cases/missing.lib", "--sdc", "constraints/topo_top_func.sdc"]
SPARE_CHECK = ["scripts/check_spares.py", "--settings", "tests/cases/flow_spares_settings.mk",
               "--lef", *CELL_LEFS, "tests/cases/flow_final_block.lef"]

CASES = [
    ("floorplan good case", 0, None,
     ["scripts/check_floorplan.py", "--level", "topo_tile", "--def", "tests/cases/flow_floorplan_good.def",
      "--settings", "tests/cases/flow_floorplan_settings.mk", "--floorplan", "tests/cases/flow_floorplan_sizing.json"]),
    ("floorplan bad case", 1, ["aspect 2.500", "off their edge", "off the layers", "3 of 4 scan flops"],
     ["scripts/check_floorplan.py", "--level", "topo_tile", "--def", "tests/cases/flow_floorplan_bad.def",
      "--settings", "tests/cases/flow_floorplan_settings.mk", "--floorplan", "tests/cases/flow_floorplan_sizing.json"]),
    ("slices good case", 0, None,
     ["scripts/check_slices.py", "--def", "tests/cases/flow_slices_good.def", "--sites", "tests/cases/flow_slices_sites.csv"]),
    ("slices bad case", 1, ["only 83.3% within", "bit order broken", "row bands overlap"],
     ["scripts/check_slices.py", "--def", "tests/cases/flow_slices_bad.def", "--sites", "tests/cases/flow_slices_sites.csv"]),
    ("frozen outline good case", 0, ["pass, die 20.000 x 10.000 um, frozen outline 20.000 x 10.000 um"],
     ["scripts/check_floorplan.py", "--level", "topo_tile", "--def", "tests/cases/flow_floorplan_good.def",
      "--settings", "tests/cases/flow_frozen_settings.mk", "--floorplan", "tests/cases/flow_floorplan_sizing.json"]),
    ("frozen outline bad case", 1, ["FAIL, die 20.000 x 10.000 um, frozen outline 20.000 x 10.800 um"],
     ["scripts/check_floorplan.py", "--level", "topo_tile", "--def", "tests/cases/flow_floorplan_good.def",
      "--settings", "tests/cases/flow_frozen_bad_settings.mk", "--floorplan", "tests/cases/flow_floorplan_sizing.json"]),
    ("final tile floorplan good case", 0, ["utilization 58.6%", "0 routed signal nets with wires or vias outside M1 to M6"],
     ["scripts/check_floorplan.py", "--level", "topo_tile", "--def", "tests/cases/flow_final_tile_good.def", "--final",
      "--settings", "tests/cases/flow_floorplan_settings.mk", "--floorplan", "tests/cases/flow_final_tile_sizing.json",
      "--die-area-min", "190", "--die-area-max", "210"]),
    ("final tile floorplan bad case", 1, ["FAIL, utilization 80.0%", "outside M1 to M6, such as link0 on M7",
                                          "VDD wired on M1 M2 M5 M6 M7, limit M6, above it on M7"],
     ["scripts/check_floorplan.py", "--level", "topo_tile", "--def", "tests/cases/flow_final_tile_bad.def", "--final",
      "--settings", "tests/cases/flow_floorplan_settings.mk", "--floorplan", "tests/cases/flow_final_tile_sizing.json",
      "--die-area-min", "190", "--die-area-max", "210"]),
    ("final top floorplan good case", 0, ["4 channels between 4 macros, 2.000 to 2.000 um", "VSS straps 1 on M8, 1 on M9"],
     ["scripts/check_floorplan.py", "--level", "topo_top", "--def", "tests/cases/flow_final_top_good.def", "--final",
      "--settings", "tests/cases/flow_final_top_settings.mk", "--floorplan", "tests/cases/flow_floorplan_sizing.json",
      "--die-area-max", "1250", "--max-channel", "10", "--supply-straps", "M8", "M9"]),
    ("final top floorplan bad case", 1, ["FAIL, die area 1,320.0 um2", "FAIL, 4 channels between 4 macros, 2.000 to 12.000 um",
                                         "such as broadcast on M8", "FAIL, VSS straps 0 on M8"],
     ["scripts/check_floorplan.py", "--level", "topo_top", "--def", "tests/cases/flow_final_top_bad.def", "--final",
      "--settings", "tests/cases/flow_final_top_settings.mk", "--floorplan", "tests/cases/flow_floorplan_sizing.json",
      "--die-area-max", "1250", "--max-channel", "10", "--supply-straps", "M8", "M9"]),
    ("final floorplan missing layout case", 1, ["FAIL, could not run"],
     ["scripts/check_floorplan.py", "--level", "topo_tile", "--def", "tests/cases/flow_final_missing.def", "--final",
      "--settings", "tests/cases/flow_floorplan_settings.mk", "--floorplan", "tests/cases/flow_final_tile_sizing.json"]),
    ("final slices good case", 0, ["6 by the name without escapes, 0 not found", "100.0% within"],
     ["scripts/check_slices.py", "--def", "tests/cases/flow_slices_final_good.def", "--sites", "tests/cases/flow_slices_sites.csv"]),
    ("final slices moved register case", 1, ["only 83.3% within"],
     ["scripts/check_slices.py", "--def", "tests/cases/flow_slices_final_moved.def", "--sites", "tests/cases/flow_slices_sites.csv"]),
    ("final slices renamed register case", 1, ["1 not found", "FAIL, 1 sited registers missing from the layout",
                                               "without a site, such as u_matrix.mass_a\\[2\\]_1"],
     ["scripts/check_slices.py", "--def", "tests/cases/flow_slices_final_renamed.def", "--sites", "tests/cases/flow_slices_sites.csv"]),
    ("clock rule good case", 0, ["pass, 2 of 2 clock nets carry clock_double_spacing", "pass, M3 spacing 0.036 um"],
     ["scripts/check_clock_rule.py", "--def", "tests/cases/flow_clock_rule_good.def", "--lef", TECH_LEF,
      "--rule", "clock_double_spacing", "--layers", "M1", "M2", "M3", "M4"]),
    ("clock rule bad case", 1, ["FAIL, M3 spacing 0.018 um under the rule", "FAIL, 1 of 2 clock nets carry clock_double_spacing (clock_double_spacing 1), such as clknet_0"],
     ["scripts/check_clock_rule.py", "--def", "tests/cases/flow_clock_rule_bad.def", "--lef", TECH_LEF,
      "--rule", "clock_double_spacing", "--layers", "M1", "M2", "M3", "M4"]),
    ("clock rule missing rule case", 1, ["FAIL, rule clock_spacing not defined in the layout"],
     ["scripts/check_clock_rule.py", "--def", "tests/cases/flow_clock_rule_good.def", "--lef", TECH_LEF,
      "--rule", "clock_spacing", "--layers", "M1"]),
    ("coupling copy good case", 0, ["2 coupling entries, coupling 44.4% of wire capacitance"],
     ["scripts/coupling_spef.py", "tests/cases/flow_spef_good.spef", "--factor", "2", "--out", "build/check_cases/coupling_x2.spef"]),
    ("coupling copy without coupling case", 1, ["no coupling capacitance in the file"],
     ["scripts/coupling_spef.py", "tests/cases/flow_spef_no_coupling.spef", "--factor", "2", "--out", "build/check_cases/coupling_none.spef"]),
    ("crosstalk bound missing report case", 1, ["FAIL: missing report build/check_cases/crosstalk/bound/func_"],
     ["scripts/crosstalk.py", "--name", "tile", "--design", "flow_block", "--netlist", "tests/cases/flow_vt_final_good.v",
      "--spef", "tests/cases/flow_spef_good.spef", "--sdc", "func=constraints/topo_tile_func.sdc", "--timer", "true",
      "--jobs", "1", "--out", "build/check_cases/crosstalk"]),
    ("crosstalk bound without coupling case", 1, ["FAIL: tests/cases/flow_spef_no_coupling.spef: no coupling capacitance in the file"],
     ["scripts/crosstalk.py", "--name", "tile", "--design", "flow_block", "--netlist", "tests/cases/flow_vt_final_good.v",
      "--spef", "tests/cases/flow_spef_no_coupling.spef", "--sdc", "func=constraints/topo_tile_func.sdc", "--timer", "true",
      "--jobs", "1", "--out", "build/check_cases/crosstalk"]),
    ("clock report good case", 0, ["registers      2    2    2       0 to 1", "M4      6.6", "clock share 25.0%",
                                   "object inputs    6.5    30.5     36.0   0.0          8.0    -4.0      3.3   1.0    15.0 (1)"],
     ["scripts/clock_report.py", "--name", "tile", "--design", "flow_block", "--def", "tests/cases/flow_clock_tree_good.def",
      "--netlist", "tests/cases/flow_vt_final_good.v", "--spef", "tests/cases/flow_spef_good.spef",
      "--sdc", "constraints/topo_tile_func.sdc", "--sessions", "tests/cases/flow_clock_sessions_good",
      "--out", "build/check_cases/clock_report"]),
    ("clock report without clock nets case", 1, ["FAIL: no clock nets (USE CLOCK) in tests/cases/flow_clock_tree_no_clock.def"],
     ["scripts/clock_report.py", "--name", "tile", "--design", "flow_block", "--def", "tests/cases/flow_clock_tree_no_clock.def",
      "--netlist", "tests/cases/flow_vt_final_good.v", "--spef", "tests/cases/flow_spef_good.spef",
      "--sdc", "constraints/topo_tile_func.sdc", "--sessions", "tests/cases/flow_clock_sessions_good",
      "--out", "build/check_cases/clock_report"]),
    ("clock report missing section case", 1, ["FAIL: no power section in tests/cases/flow_clock_sessions_no_power/tile_tt.txt"],
     ["scripts/clock_report.py", "--name", "tile", "--design", "flow_block", "--def", "tests/cases/flow_clock_tree_good.def",
      "--netlist", "tests/cases/flow_vt_final_good.v", "--spef", "tests/cases/flow_spef_good.spef",
      "--sdc", "constraints/topo_tile_func.sdc", "--sessions", "tests/cases/flow_clock_sessions_no_power",
      "--out", "build/check_cases/clock_report"]),
    ("clock report timer crash case", 1, ["FAIL: session ss ended with exit 1, see build/check_cases/clock_crash/tile_ss.log"],
     ["scripts/clock_report.py", "--name", "tile", "--design", "flow_block", "--def", "tests/cases/flow_clock_tree_good.def",
      "--netlist", "tests/cases/flow_vt_final_good.v", "--spef", "tests/cases/flow_spef_good.spef",
      "--sdc", "constraints/topo_tile_func.sdc", "--timer", "false", "--jobs", "1", "--out", "build/check_cases/clock_crash"]),
    ("vt share bad case", 1, ["FAIL, SLVT 30.0% of 10 cells"],
     ["scripts/check_vt_share.py", "tests/cases/flow_vt_bad.v", "--max", "28"]),
    ("final vt share good case", 0, ["left out: 2 flow_block blocks, 4 taps, fillers and decaps", "SLVT 25.0% of 4 cells, limit 28%"],
     ["scripts/check_vt_share.py", "tests/cases/flow_vt_final_good.v", "--settings", "flow/topo_top/config.mk"]),
    ("final vt share bad case", 1, ["left out: 11 taps, fillers and decaps", "FAIL, SLVT 30.0% of 10 cells"],
     ["scripts/check_vt_share.py", "tests/cases/flow_vt_final_bad.v", "--settings", "flow/topo_tile/config.mk"]),
    ("spares good case", 0, ["pass, counts: 2 of 2 islands hold the 2 gates of SPARE_GATES",
                             "pass, counts: 2 islands numbered 00 to 01, 2 wanted on the 2 x 1 grid",
                             "pass, reach: largest distance 10.879 um from a register to its nearest island's centre, "
                             "ring_reg to island 00, limit 12 um",
                             "pass, clocks: 3 of 3 spare flops on their clock's tree (2 clk, 1 ring_clk)",
                             "pass, area: reserve 1.502 um2, 42.92% of 3.50 um2 of own cells (left out 1 block instances",
                             "spares: all passed"],
     SPARE_CHECK + ["--def", "tests/cases/flow_spares_good.def", "--netlist", "tests/cases/flow_spares_good.v"]),
    ("spares bad case", 1, ["FAIL, counts: 1 of 2 islands hold the 2 gates of SPARE_GATES, such as island 01 missing 1 NAND2xp5",
                            "FAIL, ties: 6 of 7 gate and flop data inputs on their island's low net, such as spare_i00_g01 B on din",
                            "FAIL, outputs: 2 of 3 spare gate outputs unconnected, such as spare_i01_g00 Y on eco_net",
                            "FAIL, reach: largest distance 21.449 um from a register to its nearest island's centre, far_reg",
                            "such as spare_i01_ff_clk_0 CLK through clock gate icg0",
                            "such as spare_i00_ff_ring_clk_0 SE reaching port en, not scan_en",
                            "FAIL, area: reserve 1.443 um2, 22.45% of 6.43 um2 of own cells",
                            "such as spare_i00_tie_hi of TIEHIx1_ASAP7_75t_R in the layout, TIEHIx1_ASAP7_75t_L in the netlist",
                            "1 of them not in the layout, such as spare_i01_g02", "spares: 9 failed"],
     SPARE_CHECK + ["--def", "tests/cases/flow_spares_bad.def", "--netlist", "tests/cases/flow_spares_bad.v"]),
    ("spares missing layout case", 1, ["FAIL, could not run: FileNotFoundError: missing layout tests/cases/flow_spares_missing.def"],
     SPARE_CHECK + ["--def", "tests/cases/flow_spares_missing.def", "--netlist", "tests/cases/flow_spares_good.v"]),
    ("spares without spares case", 1, ["FAIL, no spare instances (spare_*) in tests/cases/flow_floorplan_good.def"],
     SPARE_CHECK + ["--def", "tests/cases/flow_floorplan_good.def", "--netlist", "tests/cases/flow_spares_good.v"]),
    ("spares unparsed settings case", 1, ["FAIL, could not run: Unparsed: tests/cases/flow_spares_unparsed_settings.mk: "
                                          "unparsed SPARE_GATES"],
     ["scripts/check_spares.py", "--settings", "tests/cases/flow_spares_unparsed_settings.mk", "--lef", *CELL_LEFS,
      "tests/cases/flow_final_block.lef", "--def", "tests/cases/flow_spares_good.def", "--netlist", "tests/cases/flow_spares_good.v"]),
    ("eco count without counters case", 1, ["eco count: FAIL, could not run: Unparsed: no rate counter or snapshot "
                                            "registers (u_counters.*) in tests/cases/flow_spares_good.def"],
     ECO_COUNT + ["--def", "tests/cases/flow_spares_good.def", "--netlist", "tests/cases/flow_spares_good.v",
                  "--report", "build/check_cases/eco_count_none.rpt"]),
    ("eco count missing layout case", 1, ["eco count: FAIL, could not run: FileNotFoundError: missing layout "
                                          "tests/cases/flow_spares_missing.def"],
     ECO_COUNT + ["--def", "tests/cases/flow_spares_missing.def", "--netlist", "tests/cases/flow_spares_good.v",
                  "--report", "build/check_cases/eco_count_missing.rpt"]),
    ("same pins good case", 0, ["same pins: pass, 5 of 5 pins with the same layer, shapes, position and side"],
     ["scripts/same_pins.py", "--base", "tests/cases/flow_final_top_good.def", "--layout", "tests/cases/flow_final_top_good.def"]),
    ("same pins moved case", 1, ["same pins: FAIL, die area ( ( 0 0 ) ( 44000 30000 ) )", "same pins: FAIL, 1 pins changed, such as decision"],
     ["scripts/same_pins.py", "--base", "tests/cases/flow_final_top_good.def", "--layout", "tests/cases/flow_final_top_bad.def"]),
    ("same pins missing layout case", 1, ["same pins: FAIL, could not run: FileNotFoundError"],
     ["scripts/same_pins.py", "--base", "tests/cases/flow_final_top_good.def", "--layout", "tests/cases/flow_final_missing.def"]),
    ("spare list good case", 0, ["spare list: 11 spares in 2 islands (4 gates, 4 tie cells, 3 flops: 2 on clk, 1 on ring_clk)"],
     ["scripts/spare_list.py", "--def", "tests/cases/flow_spares_good.def", "--out", "build/check_cases/flow_spares.csv"]),
    ("spare list missing layout case", 1, ["spare list: FAIL, missing layout tests/cases/flow_spares_missing.def"],
     ["scripts/spare_list.py", "--def", "tests/cases/flow_spares_missing.def", "--out", "build/check_cases/flow_spares_missing.csv"]),
    ("supply and macro good case", 0, ["every supply pin connected, 2 macros legal"],
     {"CASE_DEF": "tests/cases/flow_supply_good.def"}),
    ("unconnected supply case", 1, ["supply pins unconnected"],
     {"CASE_DEF": "tests/cases/flow_supply_bad.def"}),
    ("overlapping macro case", 1, ["illegal macros: memory_a overlaps memory_b"],
     {"CASE_DEF": "tests/cases/flow_macro_bad.def"}),
]


def main():
    os.makedirs("build/check_cases", exist_ok=True)
    passed = 0
    failed = 0
    for name, status, phrases, command in CASES:
        if isinstance(command, dict):
            if len(ROUTER) < 2:
                print(f"{name}: FAIL, no router command in PNR_COMMAND")
                failed += 1
                continue
            environment = dict(os.environ, FLOW_DIR="flow", **command)
            result = subprocess.run(ROUTER, capture_output=True, text=True, env=environment)
        else:
            result = subprocess.run([sys.executable] + command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        missing = [phrase for phrase in phrases or [] if phrase not in output]
        if result.returncode == status and not missing:
            print(f"{name}: pass")
            passed += 1
        else:
            print(f"{name}: FAIL, exit {result.returncode} (wanted {status})"
                  + (f", missing '{missing[0]}'" if missing else ""))
            print(output)
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
