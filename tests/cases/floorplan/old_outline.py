# the floorplan DEF's rows moved onto the outline of run route-s4c (core box 299.484 x 199.8 um), sized for 52% after
# the tree's growth, which started at about 46%
import re
import sys

CORE_X, CORE_Y = 2160, 2160
WIDTH, HEIGHT = 299484, 199800
SITE, ROW = 54, 270

text = open(sys.argv[1]).read()
if not re.search(r"^ROW ", text, re.M):
    sys.exit(f"{sys.argv[1]}: no rows")
rows = []
count = HEIGHT // ROW
for index in range(count):
    sites = WIDTH // SITE if index < count // 2 else WIDTH // SITE // 2
    orient = "N" if index % 2 == 0 else "FS"
    rows.append(f"ROW ROW_{index} asap7sc7p5t {CORE_X} {CORE_Y + index * ROW} {orient} DO {sites} BY 1 STEP {SITE} 0 ;")
lines = [line for line in text.split("\n") if not line.startswith("ROW ")]
at = next(i for i, line in enumerate(text.split("\n")) if line.startswith("ROW "))
sys.stdout.write("\n".join(lines[:at] + rows + lines[at:]))
