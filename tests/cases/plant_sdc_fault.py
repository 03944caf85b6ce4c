import argparse
import sys

FAULTS = {
    "uncertainty": "core_clk setup uncertainty 0.23 ns for 0.21",
    "lost_group": "every path into lane_clk3 false",
}

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=FAULTS)
parser.add_argument("input")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.input) as constraints:
    text = constraints.read()
if arguments.fault == "uncertainty":
    planted = text.replace("set_clock_uncertainty -setup 0.210000 core_clk", "set_clock_uncertainty -setup 0.230000 core_clk")
else:
    planted = text + "set_false_path -to [get_clocks {lane_clk3}]\n"
if planted == text:
    sys.exit(f"fault {arguments.fault} could not be planted in {arguments.input}")

with open(arguments.output, "w") as constraints:
    constraints.write(planted)
print(f"planted {arguments.fault}: {FAULTS[arguments.fault]}")
