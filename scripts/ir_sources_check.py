# ------------------------------------------------------------------
# ir_sources_check.py -- configured IR feed points against the layout
# ------------------------------------------------------------------
import sys
import tomllib

built_path, config_path = sys.argv[1:3]
with open(built_path, "rb") as file:
    built = tomllib.load(file)["sources"]
with open(config_path, "rb") as file:
    config = tomllib.load(file).get("power", {}).get("sources", {})


def points(sources, net):
    return {(layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, [])}


failures = 0
for net in sorted(set(built) | set(config)):
    missing = points(built, net) - points(config, net)
    extra = points(config, net) - points(built, net)
    passed = not missing and not extra
    print("%s %-4s %d points in the layout, %d configured, %d missing, %d not on a landing"
          % ("PASS" if passed else "FAIL", net, len(points(built, net)), len(points(config, net)),
             len(missing), len(extra)))
    failures += not passed

if failures:
    print("ir sources: %d nets differ from the layout, copy %s into [power]" % (failures, built_path))
    sys.exit(1)
print("ir sources: every net matches the layout")
