# ============================================================================
# stamp.py               Content key of a stage's inputs
# ============================================================================
"""The key file is rewritten only when the key changes, so that make redoes
a stage when the content of an input changed, whatever the file dates. Paths
inside OUT_DIR enter the key relative to it, so a build folder that is moved
or renamed keeps its keys.
An input is a file, FILE:SECTION,SECTION for ruled sections of the flow
settings, or NAME=VALUE.
"""
import hashlib
import os
import re
import sys
from pathlib import Path


def sections(path, names):
    text = Path(path).read_text()
    parts = re.split(r"^# -{20,}\n# (.+)\n# -{20,}\n", text, flags=re.M)
    found = dict(zip(parts[1::2], parts[2::2]))
    chosen = []
    for name in names:
        if name not in found:
            sys.exit(f"stamp: no section '{name}' in {path}")
        chosen.append(f"[{name}]\n{found[name]}")
    return "".join(chosen).encode()


def main():
    key_file, *inputs = sys.argv[1:]
    out_dir = os.environ.get("OUT_DIR", "").rstrip("/")
    digest = hashlib.sha256()
    for item in inputs:
        if "=" in item and not Path(item).exists():
            content = item.encode()
        elif ":" in item and not Path(item).exists():
            path, names = item.split(":", 1)
            content = sections(path, names.split(","))
        else:
            path = Path(item)
            if not path.is_file():
                sys.exit(f"stamp: missing input {item}")
            content = path.read_bytes()
        label = item
        if out_dir and label.startswith(out_dir + "/"):
            label = "OUT_DIR/" + label[len(out_dir) + 1:]
        digest.update(label.encode() + b"\0" + hashlib.sha256(content).digest())
    key = digest.hexdigest() + "\n"
    target = Path(key_file)
    if not target.exists() or target.read_text() != key:
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(key)


if __name__ == "__main__":
    main()
