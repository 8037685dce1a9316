import json
import os
import sys

# One rules file per layer, so that fill is drawn again on one layer at a
# time.
rules_file, out_dir = sys.argv[1:3]
with open(rules_file) as handle:
    rules = json.load(handle)

os.makedirs(out_dir, exist_ok=True)
for name, layer in rules["layers"].items():
    single = dict(rules, layers={name: layer})
    with open(os.path.join(out_dir, f"{name}.json"), "w") as handle:
        json.dump(single, handle, indent=2)
