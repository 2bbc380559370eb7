#!/usr/bin/env python3
import json
import sys
from pathlib import Path

# names count from the project's root, as in the sign-off configuration, so that a
# design file under designs/ can name the patched copy under build/
root = Path(__file__).resolve().parent.parent
design = Path(sys.argv[1] if len(sys.argv) > 1 else "design.json").resolve()
files = json.loads(design.read_text())["files"]
if not files:
    sys.exit(f"{design}: the files list is empty")
for name in files:
    path = root / name
    if not path.is_file():
        sys.exit(f"{design}: {name} does not exist")
    print(path)
