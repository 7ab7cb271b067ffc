import sys

level = sys.argv[1]
clocks = sys.argv[2].split()
threads = sys.argv[3]
libraries = sys.argv[4:]

def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"

print("input_paths: ['inputs/before.v', 'inputs/after.v']")
print("verilog_design1_top: '%s'" % level)
print("verilog_design2_top: '%s'" % level)
print("liberty_files: " + quoted(libraries))
print("registers: paired")
print("mode: strict")
print("clock: " + quoted(clocks))
if len(clocks) > 1:
    print("control_rule: off")
print("constants: {scan_en: 0}")
print("threads: %s" % threads)
print("budget_wall_s: 1500")
