#!/usr/bin/env python3
# Views against release hashes

import argparse
import hashlib
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--hashes", required=True, help="lines of SHA-256 and file name; # starts a comment")
parser.add_argument("--folder", required=True, help="folder that holds the views named in the list")
args = parser.parse_args()

# Read the list, refusing a line that is neither a comment nor a hash
expected = []
for number, line in enumerate(Path(args.hashes).read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    words = line.split()
    if len(words) != 2 or len(words[0]) != 64 or any(c not in "0123456789abcdef" for c in words[0]):
        sys.exit(f"same_views: FAIL, {args.hashes} line {number} is not 'SHA256  NAME': {line!r}")
    expected.append((words[1], words[0]))
if not expected:
    sys.exit(f"same_views: FAIL, {args.hashes} lists no view")

# Hash each view and compare
differ = 0
for name, digest in expected:
    path = Path(args.folder) / name
    if not path.is_file():
        print(f"same_views: {path} is missing")
        differ += 1
        continue
    actual = hashlib.sha256(path.read_bytes()).hexdigest()
    verdict = "same" if actual == digest else "DIFFERS"
    print(f"same_views: {path} {verdict} ({actual[:16]} against {digest[:16]})")
    differ += actual != digest

if differ:
    sys.exit(f"same_views: FAIL, {differ} of {len(expected)} views differ from {args.hashes}")
print(f"same_views: PASS, {len(expected)} views equal those in {args.hashes}")
