import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("abstract", help="abstract LEF as the router writes it")
parser.add_argument("tech", help="technology LEF, for the layer order")
parser.add_argument("output")
parser.add_argument("--keepout", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
parser.add_argument("--strap-layer", default="TopMetal1")
arguments = parser.parse_args()

# layer order
layers = []
with open(arguments.tech) as tech:
    name = None
    for line in tech:
        if match := re.match(r"\s*LAYER\s+(\S+)\s*$", line):
            name = match.group(1)
        elif name and (match := re.match(r"\s*TYPE\s+(ROUTING|CUT)\s*;", line)):
            if match.group(1) == "ROUTING" or layers:
                layers.append(name)
            name = None
if arguments.strap_layer not in layers:
    sys.exit(f"{arguments.strap_layer} is no routing layer of {arguments.tech}")
below = layers[:layers.index(arguments.strap_layer)]

with open(arguments.abstract) as abstract:
    text = abstract.read()
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
obstructions = list(re.finditer(r"^\s*OBS\s*$.*?^\s*END\s*$\n", text, re.M | re.S))
if not size or len(obstructions) != 1:
    sys.exit(f"{arguments.abstract}: expected one SIZE and one OBS section")
width, height = float(size.group(1)), float(size.group(2))
x1, y1, x2, y2 = arguments.keepout
if (x2, y1) != (width, 0.0):
    sys.exit(f"keep-out {arguments.keepout} is not at the south-east corner of {width} x {height}")


def rect(*corners):
    return "     RECT  " + " ".join(f"{value:g}" for value in corners) + " ;\n"


# Every layer below the straps is blocked over the whole block, the keep-out included. The strap layer is
# blocked outside the keep-out only, and the layers above it are left to the chip.
drawn = "  OBS\n"
for layer in below:
    drawn += f"    LAYER {layer} ;\n" + rect(0, 0, width, height)
drawn += f"    LAYER {arguments.strap_layer} ;\n" + rect(0, 0, x1, height) + rect(x1, y2, width, height)
drawn += "  END\n"

with open(arguments.output, "w") as output:
    output.write(text[:obstructions[0].start()] + drawn + text[obstructions[0].end():])
