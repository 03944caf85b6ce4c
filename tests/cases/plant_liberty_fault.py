import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--pin", default="lane_word1[12]")
parser.add_argument("--timing-type", default="setup_rising")
parser.add_argument("--shift", type=float, default=0.1, help="ns added to every value of the arc")
arguments = parser.parse_args()

with open(arguments.input) as library:
    text = library.read()

# the pin's group, then the arc's timing group inside it
start = text.find(f'pin("{arguments.pin}") {{')
if start < 0:
    sys.exit(f"no pin {arguments.pin} in {arguments.input}")
end = text.find("\n    pin(", start + 1)
pin = text[start:end]
arc = re.search(r"timing\(\) \{\s*related_pin : \"[^\"]+\";\s*timing_type : " + arguments.timing_type + r";.*?\n      \}\n",
                pin, re.S)
if not arc:
    sys.exit(f"no {arguments.timing_type} arc at {arguments.pin}")


def shifted(values):
    return re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?", lambda number: f"{float(number.group(0)) + arguments.shift:.5f}", values.group(0))


planted = re.sub(r'values\((?:"[^"]*",?\\?\s*)+\)', shifted, arc.group(0))
with open(arguments.output, "w") as library:
    library.write(text[:start] + pin.replace(arc.group(0), planted) + text[end:])
print(f"planted: {arguments.timing_type} of {arguments.pin} {arguments.shift:+} ns")
