import os
import sys

level = sys.argv[1]
libraries = sys.argv[2:]
golden = ["inputs/reference.v"]
if os.path.exists("inputs/reference.v.boxes"):
    golden.append("inputs/reference.v.boxes")

def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"

print("input_paths:")
print("  - " + quoted(golden))
print("  - " + quoted(["inputs/placed.v"] + golden[1:]))
print("verilog_design1_top: '%s'" % level)
print("verilog_design2_top: '%s'" % level)
print("liberty_files: " + quoted(libraries))
print("mode: replace")
print("golden_x: free")
print("coarse_cells: true")
print("clock: ['clk']")
print("constants: {scan_en: 0}")
print("hints: ['inputs/stages']")
print("threads: 4")
print("budget_wall_s: 1500")
