#!/usr/bin/env python3
"""Copy of a reset bench whose clk takes its period from +period_ns and is printed as applied."""
import sys

FIXED_CLOCK = "  always #0.625 clk = ~clk;\n"

GRADED_CLOCK = """  real clk_period_ns = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Half periods round to the time precision, so the period is measured as applied
  initial begin
    realtime first_edge;
    @(posedge clk);
    first_edge = $realtime;
    @(posedge clk);
    $display("RESET X clk period %0.3f ns, %0.3f ns as applied", clk_period_ns, $realtime - first_edge);
  end
"""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: reset_bench_clock.py BENCH COPY")
    source, copy = sys.argv[1:]
    text = open(source).read()
    found = text.count(FIXED_CLOCK)
    if found != 1:
        sys.exit(f"{source}: {found} lines '{FIXED_CLOCK.strip()}', expected exactly one")
    with open(copy, "w") as out:
        out.write(f"// Made by scripts/reset_bench_clock.py from {source}\n")
        out.write(text.replace(FIXED_CLOCK, GRADED_CLOCK))


if __name__ == "__main__":
    main()
