"""Write the job file of the functional equivalence proof of the placed netlist against the RTL."""
import sys

folder, top, slow_lib, sram_lib, hints = sys.argv[1:6]
threads = sys.argv[6] if len(sys.argv) > 6 else "8"
lines = [
    "input_paths:",
    "  - ['in/reference.v', 'in/reference.v.boxes']",
    "  - ['in/placed.v', 'in/reference.v.boxes']",
    f"verilog_design1_top: '{top}'",
    f"verilog_design2_top: '{top}'",
    f"liberty_files: ['{slow_lib}', '{sram_lib}']",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock: ['clk', 'pclk']",
    # Two clocks: glitches and crossings are left to the crossing check of sign-off.
    "control_rule: off",
    "constants: {scan_en: 0, test_mode: 0}",
    f"hints: ['{hints}']",
    f"threads: {threads}",
    "budget_wall_s: 2400",
    "report_json: 'report.json'",
    "log_file: 'proof.log'",
]
print("\n".join(lines))
