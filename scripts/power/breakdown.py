#!/usr/bin/env python3
"""Power breakdown of a sign-off run, by class and by register group.

Reads the sign-off command's per-instance power (power/instances.tsv), its
figures (report.json) and the activity that the power was computed with
(activity/activity.tcl), all from one sign-off output folder, and prints
reStructuredText tables.  A flip-flop counts as gated when its clock pin
toggles at under 90% of its clock's rate in that activity.  The load
share of a group is the toggle rate of its flip-flops' Q pins per core
clock cycle: the mean over the group's bits and its busiest bit.  A load
of an equal value changes no Q pin and is not seen.

Usage: breakdown.py SIGNOFF_OUT_DIR [--groups N]
"""
import json
import re
import sys
from collections import defaultdict

def main():
    if len(sys.argv) < 2:
        sys.exit("usage: breakdown.py SIGNOFF_OUT_DIR [--groups N]")
    root = sys.argv[1]
    ngroups = 60
    if "--groups" in sys.argv:
        ngroups = int(sys.argv[sys.argv.index("--groups") + 1])
    report = json.load(open(f"{root}/report.json"))
    fig = report["figures"]

    # Activity: pin -> toggles per second
    act = {}  # pin -> transitions per second, duty
    pat = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(f"{root}/activity/activity.tcl"):
        if not line.startswith('set "::so::activity('):
            continue  # the file's trailing loop that applies the values
        m = pat.match(line.rstrip("\n"))
        if not m:
            sys.exit(f"unparsed activity line: {line[:120]}")
        act[m.group(1).replace("\\", "")] = float(m.group(2))
    fclk = act.get("core_clk")
    if not fclk:
        sys.exit("no core_clk activity")
    ftoggle = fclk  # toggles per second on the clock pin (two edges a cycle)
    cycles_per_s = fclk / 2.0

    cls = defaultdict(lambda: [0, 0.0, 0.0, 0.0])  # count, internal, switching, leakage
    units = defaultdict(lambda: defaultdict(float))   # unit -> class -> W
    tree = defaultdict(lambda: [0, 0.0])              # free-running or gated -> count, W
    groups = defaultdict(lambda: {"n": 0, "w": 0.0, "gated": 0, "q": [], "unit": ""})
    rows = 0
    with open(f"{root}/power/instances.tsv") as f:
        head = f.readline().rstrip("\n").split("\t")
        if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"unexpected header: {head}")
        for line in f:
            p = line.rstrip("\n").split("\t")
            if len(p) != 6:
                sys.exit(f"unparsed instance line: {line[:120]}")
            name, cell = p[0], p[1]
            i, s, l = float(p[2]), float(p[3]), float(p[4])
            rows += 1
            short = cell.replace("sky130_fd_sc_hd__", "")
            if cell.startswith("sky130_sram"):
                c = "macros"
            elif re.match(r"(s?dl(x|clk)|sdlclkp|dlclkp)", short) and "clkp" in short:
                c = "clock gates"
            elif re.match(r"(s?dfx|s?dfr|s?dfs|s?dfb|edf|sedf|dfxbp|dlx|dlrt)", short):
                c = "registers"
            elif name.startswith(("clkbuf_", "clkload", "clkinv_")) or (
                    short.startswith(("clkbuf", "clkinv")) and act.get(name + ".A", 0) > 0.9 * ftoggle):
                c = "clock tree"
            elif name.startswith("hold"):
                c = "hold buffers"
            elif short.startswith(("fill", "tap", "decap", "diode")):
                c = "fill, tap, diodes"
            else:
                c = "combinational"
            e = cls[c]
            e[0] += 1; e[1] += i; e[2] += s; e[3] += l
            unit = name.split(".")[0] if name.startswith("u_") else "top level"
            if c in ("registers", "combinational", "clock gates"):
                units[unit][c] += i + s + l
                units[unit]["flops"] += 1 if c == "registers" else 0
            if c == "clock tree":
                rate = act.get(name + ".A", act.get(name + ".X", 0.0))
                kind = "free-running" if rate > 0.9 * ftoggle or abs(rate - act.get("cfg_clk", -1)) < 0.05 * rate else "gated"
                tree[kind][0] += 1
                tree[kind][1] += i + s + l
            if c == "registers":
                g = re.sub(r"\[\d+\]", "[]", name)
                g = re.sub(r"\$_.*$", "", g)
                g = re.sub(r"\d+", "N", g)
                d = groups[g]
                d["n"] += 1
                d["w"] += i + s + l
                clk = act.get(name + ".CLK")
                if clk is None:
                    sys.exit(f"no clock activity for {name}")
                fcfg = act.get("cfg_clk", 0.0)
                if clk < 0.9 * ftoggle and not (fcfg and abs(clk - fcfg) < 0.05 * fcfg):
                    d["gated"] += 1
                q = act.get(name + ".Q")
                if q is None:
                    q = act.get(name + ".Q_N")
                if q is None:
                    sys.exit(f"no Q activity for {name}")
                d["q"].append(q / cycles_per_s)  # value changes per core cycle
    print(f"Instances read: {rows}")
    print()
    print("By class (W from power/instances.tsv, summed):")
    print()
    total = sum(v[1] + v[2] + v[3] for v in cls.values())
    print(f"{'class':<20} {'cells':>7} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>9}")
    for c in ["macros", "registers", "clock tree", "clock gates", "hold buffers", "combinational", "fill, tap, diodes"]:
        v = cls.get(c, [0, 0, 0, 0])
        print(f"{c:<20} {v[0]:>7} {v[1]*1e3:>12.2f} {v[2]*1e3:>13.2f} {v[3]*1e3:>11.3f} {(v[1]+v[2]+v[3])*1e3:>9.2f}")
    print(f"{'sum':<20} {sum(v[0] for v in cls.values()):>7} {'':>12} {'':>13} {'':>11} {total*1e3:>9.2f}")
    print()
    print("Sign-off figures: " + ", ".join(f"{k} {fig[k]:.2f}" for k in
          ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "leakage_power_mw"]))
    print(f"Standard-cell power (power_mw - macro_power_mw): {fig['power_mw'] - fig['macro_power_mw']:.2f} mW")
    print()
    print("Clock tree buffers by the activity at their input:")
    print()
    for kind in ("free-running", "gated"):
        v = tree.get(kind, [0, 0.0])
        print(f"  {kind:<14} {v[0]:>6} cells {v[1]*1e3:>8.2f} mW")
    print()
    print("By unit (registers, clock gates and combinational cells; clock tree and hold buffers apart):")
    print()
    print(f"{'unit':<14} {'flops':>6} {'registers mW':>13} {'gates mW':>9} {'comb. mW':>9}")
    for u, d in sorted(units.items(), key=lambda kv: -kv[1]["registers"]):
        print(f"{u:<14} {int(d['flops']):>6} {d['registers']*1e3:>13.2f} {d['clock gates']*1e3:>9.2f} {d['combinational']*1e3:>9.2f}")
    print()
    print(f"Register groups, largest power first (top {ngroups}); load share = Q changes per core cycle:")
    print()
    print(f"{'group':<58} {'flops':>6} {'gated':>6} {'mW':>7} {'uW/flop':>8} {'mean':>7} {'max':>7}")
    for g, d in sorted(groups.items(), key=lambda kv: -kv[1]["w"])[:ngroups]:
        qs = d["q"]
        print(f"{g:<58} {d['n']:>6} {d['gated']:>6} {d['w']*1e3:>7.3f} {d['w']/d['n']*1e6:>8.2f} "
              f"{sum(qs)/len(qs):>7.4f} {max(qs):>7.4f}")
    nfree = sum(d["n"] - d["gated"] for d in groups.values())
    ngated = sum(d["gated"] for d in groups.values())
    print()
    print(f"Flip-flops: {nfree + ngated}, free-running {nfree}, gated {ngated}")

if __name__ == "__main__":
    main()
