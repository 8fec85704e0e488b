#!/usr/bin/env bash
# Four-state reset check of pfl_top in the simulator
set -euo pipefail

cd "$(dirname "$0")/.."
SIM=${SIM:-poppy}
out=${XCHECK_OUT:-build/checks/xcheck}
timeout_s=${XCHECK_TIMEOUT:-1200}
mkdir -p "$out"

# List the RTL from the design description, with the macro models first
# XCHECK_REPLACE names files that stand in for the RTL file of the same name, XCHECK_BENCH the bench.
python3 - "$out/files.f" "${XCHECK_REPLACE:-}" "${XCHECK_BENCH:-tb/xcheck/pfl_xcheck_tb.sv}" <<'EOF'
import glob, json, os, sys
design = json.load(open("designs/pfl_top.json"))
replacements = {os.path.basename(path): path for path in sys.argv[2].split()}
files = sorted(glob.glob("rtl/sim/*.v"))
for pattern in design["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"xcheck: {pattern} matches no file")
    for path in matches:
        path = replacements.pop(os.path.basename(path), path)
        if path not in files:
            files.append(path)
if replacements:
    sys.exit(f"xcheck: no RTL file to replace by {', '.join(replacements.values())}")
files.append(sys.argv[3])
open(sys.argv[1], "w").write("\n".join(files) + "\n")
EOF

echo "xcheck: simulating $(wc -l < "$out/files.f") files in four states (log $out/xcheck.log)"
status=0
timeout "$timeout_s" "$SIM" sim -f "$out/files.f" --top pfl_xcheck_tb --timescale 1ns/1ps --seed 1 \
  > "$out/xcheck.log" 2>&1 || status=$?
grep -i -e '^xcheck:' -e 'XCHECK' -e 'error' "$out/xcheck.log" | grep -v '^ *Time:' | head -40 || true

if [ "$status" -eq 124 ]; then
  echo "xcheck: ERROR the simulation did not finish within $timeout_s s"
  exit 2
fi
verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$out/xcheck.log" | tail -1 || true)
if [ -z "$verdict" ]; then
  echo "xcheck: ERROR the simulation gave no verdict (exit code $status)"
  exit 2
fi
if [ "$verdict" != "XCHECK PASS" ] || [ "$status" -ne 0 ]; then
  echo "xcheck: FAIL ($verdict, exit code $status)"
  exit 1
fi
echo "xcheck: PASS"
