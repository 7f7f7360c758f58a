#!/usr/bin/env python3
"""Design description of the patched copy, with its paths from the project's root."""

import json
import sys
from pathlib import Path


def main():
    source, prefix, out = sys.argv[1], sys.argv[2].rstrip("/") + "/", sys.argv[3]
    design = json.loads(Path(source).read_text())
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench.get("inc", [])]
    Path(out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
