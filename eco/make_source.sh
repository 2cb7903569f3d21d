#!/usr/bin/env bash
# Copy of the tree with the ECO's patches applied, for synthesis and the bench
#   eco/make_source.sh TARGET
set -euo pipefail

target=$1
rm -rf "$target"
mkdir -p "$target"
cp -r rtl tb model tests constraints flow scripts design.json Makefile "$target"/
for patch in $(ls eco/*.patch | LC_ALL=C sort); do
  echo "applying $patch"
  patch -d "$target" -p1 --forward --no-backup-if-mismatch --reject-file=- < "$patch"
done

# Design description for sign-off from the project's root: sources of the copy
python3 - "$target" <<'PYTHON'
import json
import sys
from pathlib import Path

target = Path(sys.argv[1])
design = json.loads((target / "design.json").read_text())
prefix = str(target) + "/"
design["files"] = [prefix + f for f in design["files"]]
design["inc"] = [prefix + f for f in design["inc"]]
design["bench"]["files"] = [prefix + f for f in design["bench"]["files"]]
design["bench"]["inc"] = [prefix + f for f in design["bench"]["inc"]]
design["model"] = prefix + design["model"]
(target.parent / "design.json").write_text(json.dumps(design, indent=2) + "\n")
PYTHON
echo "patched copy in $target, design description in $(dirname "$target")/design.json"
