#!/usr/bin/env python3
"""Summary of scripts/estimate_correlation.tcl: capacitance ratio by net span, slack difference."""
import statistics
import sys

folder = sys.argv[1]
rows = [line.split() for line in open(f"{folder}/nets.txt")][1:]
nets = [(float(r[2]), float(r[3]), float(r[4])) for r in rows if float(r[3]) > 0]
if len(nets) < 1000:
    sys.exit(f"only {len(nets)} nets with an estimate")
print("| span um | nets | estimated fF | extracted fF | ratio median | ratio mean |")
print("|---|---|---|---|---|---|")
for low, high in [(0, 5), (5, 20), (20, 50), (50, 100), (100, 1e9)]:
    chosen = [n for n in nets if low <= n[0] < high]
    if not chosen:
        continue
    ratios = [n[2] / n[1] for n in chosen]
    print(f"| {low:g} to {high:g} | {len(chosen)} | {statistics.mean(n[1] for n in chosen):.2f} | "
          f"{statistics.mean(n[2] for n in chosen):.2f} | {statistics.median(ratios):.2f} | {statistics.mean(ratios):.2f} |")

rows = [line.split() for line in open(f"{folder}/endpoints.txt")][1:]
ends = [(float(r[1]), float(r[2])) for r in rows if abs(float(r[1])) < 2000]
if len(ends) < 50:
    sys.exit(f"only {len(ends)} core_clk endpoints")
difference = [b - a for a, b in ends]
print(f"\nendpoints {len(ends)}: worst estimated {min(a for a, b in ends):.1f} ps, worst extracted "
      f"{min(b for a, b in ends):.1f} ps, extracted minus estimated median {statistics.median(difference):.1f} ps, "
      f"from {min(difference):.1f} to {max(difference):.1f} ps")
