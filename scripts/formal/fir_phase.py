#!/usr/bin/env python3
# ------------------------------------------------------------------------
# fir_phase.py
# Removes the reset of the FIR bank phase counter
# ------------------------------------------------------------------------

import sys

path = sys.argv[1]
text = open(path).read()

counter = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end
"""

if text.count(counter) != 1:
    sys.exit(f"fir_phase.py: phase counter not found once in {path}")

text = text.replace(counter, "  always_ff @(posedge clk) begin\n    phase <= phase + 3'd1;\n  end\n")
open(path, "w").write(text)
