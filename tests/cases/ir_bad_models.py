"""A bad sign-off configuration for the IR model check, made from a good list of feed points.

usage: python3 tests/cases/ir_bad_models.py CASE GOOD_FEEDS BAD_CONFIG
"""

import sys
import tomllib

case, good_feeds, bad_config = sys.argv[1:4]
limits = "signoff/bizerte_vjr.limits.toml"
with open(good_feeds, "rb") as file:
    sources = tomllib.load(file)["power"]["sources"]

# The locked limits give the macros' power, and a key may be given only once, so the bank
# case writes the limits' figures itself with one changed and leaves the limits out
lines = []
if case == "sparse_feeds":
    # Every second point of each strap dropped, so the feed points lie 40 um apart
    for name, points in sources.items():
        kept = []
        for index, point in enumerate(sorted(points, key=lambda point: (point[1], point[2]))):
            if index % 2 == 0:
                kept.append(point)
        sources[name] = kept
    lines += [f'include = "{limits}"', "", "[power]"]
elif case == "bank_figure":
    # Each half of a descriptor bank given the whole bank's 4 mW
    with open(limits, "rb") as file:
        macro_mw = tomllib.load(file)["power"]["macro_mw"]
    macro_mw["fakeram_256x64"] = 4.0
    lines.append("[power]")
    for master, value in macro_mw.items():
        lines.append(f"macro_mw.{master} = {value}")
else:
    sys.exit(f"unknown case {case}")

for name, points in sources.items():
    lines.append(f"sources.{name} = [" + ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points) + "]")
with open(bad_config, "w") as file:
    file.write("\n".join(lines) + "\n")
