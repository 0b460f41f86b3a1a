#!/usr/bin/env python3
import pathlib
import sys

# A change file names one RTL file on its first line, then pairs of lines:
# "-" and a line of that file, "+" and the line that replaces it. Every
# removed line must occur exactly once, so that an edit of the RTL stops
# the proof instead of proving something else.

change_path = pathlib.Path(sys.argv[1])
out_folder = pathlib.Path(sys.argv[2])

lines = change_path.read_text().splitlines()
source = pathlib.Path(lines[0].strip())
text = source.read_text().splitlines(keepends=True)
pairs = [line for line in lines[1:] if line.strip()]

if len(pairs) == 0 or len(pairs) % 2 != 0:
    sys.exit(f"{change_path}: expected pairs of - and + lines")

for removed, added in zip(pairs[0::2], pairs[1::2]):
    if not removed.startswith("-") or not added.startswith("+"):
        sys.exit(f"{change_path}: expected a - line and then a + line, got {removed!r} and {added!r}")
    old = removed[1:]
    matches = [index for index, line in enumerate(text) if line.rstrip("\n") == old]
    if len(matches) != 1:
        sys.exit(f"{change_path}: {old.strip()!r} occurs {len(matches)} times in {source}")
    text[matches[0]] = added[1:] + "\n"
    print(f"{source}:{matches[0] + 1}: {old.strip()} -> {added[1:].strip()}")

out_folder.mkdir(parents=True, exist_ok=True)
(out_folder / source.name).write_text("".join(text))
