"""Fails unless each file is the one that a sign-off run read, by its hash in the run's report."""

import hashlib
import json
import os
import sys

report_path, root, *files = sys.argv[1:]
if not files:
    sys.exit("usage: signoff_inputs.py REPORT ROOT FILE...")
try:
    inputs = json.load(open(report_path))["inputs"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"{report_path}: no inputs to compare ({error})")

# The report names its inputs from the checkout's root, so under build/.
failures = 0
for name in files:
    recorded = inputs.get(f"build/{name}")
    path = os.path.join(root, name)
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest() if os.path.exists(path) else None
    if recorded is None:
        print(f"{path}: not an input of {report_path}")
        failures += 1
    elif digest != recorded:
        print(f"{path}: {'missing' if digest is None else 'differs from the file'} that {report_path} read")
        failures += 1
    else:
        print(f"{path}: read by {report_path}")
sys.exit(1 if failures else 0)
