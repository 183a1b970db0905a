#!/usr/bin/env python3
# ------------------------------------------------------------------------
# fir_guard.py
# Removes the reset of FIR guard tap 3
# ------------------------------------------------------------------------

# The mutant's flop still clocks during a reset, so tap 3 moves to a flop
# of its own without a reset, and tap 4 reads it.

import sys

path = sys.argv[1]
text = open(path).read()

declaration = "  logic                      line_guard [CENTRE+1];\n"
shift = "        line_guard[i] <= line_guard[i-1];\n"
block = "  // Taps of another epoch than the centre read zero\n"

for pattern in (declaration, shift, block):
    if text.count(pattern) != 1:
        sys.exit(f"fir_guard.py: pattern not found once in {path}: {pattern.strip()}")

text = text.replace(declaration, declaration + "  logic                      guard_three;\n")
text = text.replace(shift, "        line_guard[i] <= (i == 4) ? guard_three : line_guard[i-1];\n")
text = text.replace(block, "  always_ff @(posedge clk) begin\n    guard_three <= line_guard[2];\n  end\n\n" + block)
open(path, "w").write(text)
