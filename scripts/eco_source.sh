#!/usr/bin/env bash
# patched copy of the release 1.1 sources: eco/*.patch applied in name order to rtl, tb, model and tests,
# with the design description's paths made relative to the project's root again
set -euo pipefail

destination=$1
rm -rf "$destination"
mkdir -p "$destination"
cp -r rtl tb model tests design.json "$destination"/

for patch in $(ls eco/*.patch | sort); do
  echo "applying $patch"
  patch -d "$destination" -p1 --forward --no-backup-if-mismatch --batch < "$patch"
done

python3 - "$destination" <<'PYTHON'
import json, sys
root = sys.argv[1].rstrip("/")
path = root + "/design.json"
design = json.load(open(path))
def moved(name):
    return name if name.startswith(("doc/", "flow/", "constraints/")) else root + "/" + name
design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(name) for name in bench[key]]
design["model"] = moved(design["model"])
json.dump(design, open(path, "w"), indent=2)
PYTHON
