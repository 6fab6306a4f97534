#!/usr/bin/env python3
"""deliberate test bug: moves one revision bit to the other tie of its pair in a netlist."""
import re
import sys

netlist, bit = sys.argv[1], int(sys.argv[2])
text = open(netlist).read()
pattern = r"(TIE%sx1_ASAP7_75t_L\s+\\u_regs\.u_revision\.u_tie_%s_%d\s*\(\s*\.%s\()([^)\s]+)(\s*\))"
high = re.search(pattern % ("HI", "high", bit, "H"), text)
low = re.search(pattern % ("LO", "low", bit, "L"), text)
if not high or not low:
    sys.exit(f"swap_tie: the ties of bit {bit} were not found in {netlist}")

# The later match is replaced first, so the earlier one keeps its offsets.
for match, net in sorted([(high, low.group(2)), (low, high.group(2))], key=lambda pair: -pair[0].start()):
    text = text[:match.start(2)] + net + text[match.end(2):]
open(netlist, "w").write(text)
print(f"swap_tie: bit {bit} now on {high.group(2)} from the low tie and {low.group(2)} from the high tie")
