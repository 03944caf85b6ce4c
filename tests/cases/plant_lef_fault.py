import argparse
import re
import sys

FAULTS = {
    "keepout_open": "the obstructions below TopMetal1 leave the keep-out open",
    "topmetal2": "a TopMetal2 obstruction over the block",
    "topmetal1_keepout": "the TopMetal1 obstruction covers the keep-out",
    "pin_missing": "one lane input left out",
}

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=FAULTS)
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--keepout", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
arguments = parser.parse_args()

with open(arguments.input) as lef:
    text = lef.read()
width, height = map(float, re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.M).groups())
x1, y1, x2, y2 = arguments.keepout
full = f"RECT  0 0 {width:g} {height:g} ;"
obstructions = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
section = obstructions.group(0)

if arguments.fault == "keepout_open":
    planted = text.replace(section, section.replace(full, f"RECT  0 0 {x1:g} {height:g} ;\n     RECT  {x1:g} {y2:g} {width:g} {height:g} ;"))
elif arguments.fault == "topmetal2":
    planted = text.replace(section, section.replace("  END\n", f"    LAYER TopMetal2 ;\n     {full}\n  END\n"))
elif arguments.fault == "topmetal1_keepout":
    planted = text.replace(section, re.sub(r"(LAYER TopMetal1 ;\n)(\s+RECT[^\n]*\n)+", rf"\1     {full}\n", section))
else:
    planted = re.sub(r"^  PIN lane_word2\[7\]\n.*?^  END lane_word2\[7\]\n", "", text, count=1, flags=re.M | re.S)
if planted == text:
    sys.exit(f"fault {arguments.fault} could not be planted in {arguments.input}")

with open(arguments.output, "w") as lef:
    lef.write(planted)
print(f"planted {arguments.fault}: {FAULTS[arguments.fault]}")
