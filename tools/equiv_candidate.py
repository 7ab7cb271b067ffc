import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

# Lockup latches feed scan inputs only, which scan_en = 0 shuts off. They stand
# as buffers here because the checker finds no partner for a latch.
lockup = re.compile(r"DLLx1_ASAP7_75t_R\s+(\S+)\s*\(\s*\.CLK\([^)]*\)\s*,\s*\.D\(([^)]*)\)\s*,\s*\.Q\(([^)]*)\)\s*\);")
text = lockup.sub(r"BUFx2_ASAP7_75t_R \1 (.A(\2), .Y(\3));", text)
if "DLLx1_ASAP7_75t_R" in text:
    sys.exit("equiv_candidate: a lockup latch was not recognized")

header_end = text.index(");")
header = text[:header_end]
for name in names:
    header = re.sub(r",?\s*\\?%s\b(?!\[)" % re.escape(name), "", header)
header = re.sub(r"\(\s*,", "(", header)
body = text[header_end:]

for name in names:
    pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(name), re.M)
    body, count = pattern.subn(lambda m: "%swire%s%s;" % (m.group(1), m.group(2), name), body)
    if count != 1:
        sys.exit("drop_ports: output %s declared %d times" % (name, count))

sys.stdout.write(header + body)
