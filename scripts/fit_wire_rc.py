"""Fit wire capacitance and resistance per um to an extraction.

Usage: fit_wire_rc.py ROUTED.def NOMINAL.spef STEINER.spef

ROUTED.def is the routed design, NOMINAL.spef its extraction at the nominal corner, and
STEINER.spef the Steiner lengths that scripts/steiner_length.tcl writes for the same
database. The script prints the per-layer least-squares fit of each net's extracted
capacitance and summed resistance against its routed length per layer and via count, and
the capacitance and resistance per um of Steiner length by net length. flow/parasitics.tcl
takes its values from this output. It stops with an error when a file yields no nets.
"""
import re, sys, numpy as np
def_file, spef_file, steiner_file = sys.argv[1:4]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
norm = lambda s: s.replace("\\", "")
# DEF: routed length per layer and via count per net
lens = {}
vias = {}
dbu = 1000.0
with open(def_file) as f:
    innets = False; net = None
    for line in f:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        if line.startswith("NETS "):
            innets = True; continue
        if line.startswith("END NETS"):
            break
        if not innets:
            continue
        s = line.strip()
        if s.startswith("- "):
            net = norm(s.split()[1]); lens[net] = np.zeros(5); vias[net] = 0
            continue
        m = re.match(r"(?:\+ ROUTED|NEW|\+ FIXED)\s+(\w+)\s+(.*)", s)
        if not m or net is None:
            continue
        layer, rest = m.group(1), m.group(2)
        if layer not in layers:
            continue
        if "RECT" in rest or "VIRTUAL" in rest:
            continue
        pts = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
        px = py = None
        tot = 0.0
        for x, y in pts:
            x = px if x == "*" else float(x)
            y = py if y == "*" else float(y)
            if px is not None:
                tot += abs(x - px) + abs(y - py)
            px, py = x, y
        lens[net][layers.index(layer)] += tot / dbu
        tail = rest.split(")")[-1].strip().rstrip(";").strip()
        if tail:
            vias[net] += 1
# SPEF: total capacitance and summed resistance
def read_spef(fn):
    names = {}; cap = {}; res = {}; cunit = 1.0
    with open(fn) as f:
        mode = None; net = None
        for line in f:
            if line.startswith("*C_UNIT"):
                p = line.split(); cunit = float(p[1]) * {"PF": 1e3, "FF": 1.0}[p[2]]
            elif line.startswith("*NAME_MAP"):
                mode = "map"; continue
            elif line.startswith("*D_NET"):
                p = line.split(); net = norm(names.get(p[1], p[1])); cap[net] = float(p[2]) * cunit; res[net] = 0.0; mode = None
            elif line.startswith("*RES"):
                mode = "res"
            elif line.startswith("*END"):
                mode = None
            elif line.startswith("*") and mode == "map" and not line.startswith("*PORTS"):
                p = line.split()
                if len(p) == 2:
                    names[p[0]] = p[1]
            elif line.startswith("*PORTS") or line.startswith("*POWER") or line.startswith("*GROUND"):
                mode = None
            elif mode == "res":
                p = line.split()
                if len(p) >= 4:
                    res[net] += float(p[3])
    return cap, res
cap, res = read_spef(spef_file)
stl, _ = read_spef(steiner_file)  # fF at 1 fF/um -> um
nets = [n for n in cap if n in lens and lens[n].sum() > 1.0]
if len(nets) < 100 or not stl:
    sys.exit(f"fit_wire_rc: only {len(nets)} routed nets matched the SPEF, or no Steiner lengths; nothing fitted")
A = np.array([np.append(lens[n], vias[n]) for n in nets])
c = np.array([cap[n] for n in nets]); r = np.array([res[n] for n in nets])
L = A[:, :5].sum(1)
print("nets", len(nets), "routed length m", L.sum() / 1e6, "per layer m", (A[:, :5].sum(0) / 1e6).round(3), "vias", int(A[:, 5].sum()))
for name, y in (("cap fF", c), ("res ohm", r)):
    coef, *_ = np.linalg.lstsq(A, y, rcond=None)
    pred = A @ coef
    print(name, "per um by layer", dict(zip(layers + ["via"], coef.round(5))), "fit R2", 1 - ((y - pred) ** 2).sum() / ((y - y.mean()) ** 2).sum())
    print(name, "aggregate per routed um", y.sum() / L.sum())
st = np.array([stl.get(n, np.nan) for n in nets])
ok = ~np.isnan(st) & (st > 1)
print("routed / Steiner length", L[ok].sum() / st[ok].sum(), "median", np.median(L[ok] / st[ok]))
print("cap per Steiner um (fF)", c[ok].sum() / st[ok].sum(), "res per Steiner um (ohm)", r[ok].sum() / st[ok].sum())
big = ok & (st > 300)
print("long nets (>300 um Steiner):", big.sum(), "routed/Steiner", L[big].sum() / st[big].sum(), "cap per Steiner um", c[big].sum() / st[big].sum(), "per routed um", c[big].sum() / L[big].sum())
clk = np.array([("clknet" in n or "clk" in n.lower()) for n in nets]) & ok
print("clock nets:", clk.sum(), "routed/Steiner", L[clk].sum() / st[clk].sum(), "cap per Steiner um", c[clk].sum() / st[clk].sum(), "res per Steiner um", r[clk].sum() / st[clk].sum())
for lo in (100, 300, 1000):
    b = ok & (st > lo)
    print(f"Steiner > {lo} um: {b.sum()} nets, res per Steiner um {r[b].sum() / st[b].sum():.3f}, cap per Steiner um {c[b].sum() / st[b].sum():.4f}")
