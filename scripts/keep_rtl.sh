#!/usr/bin/env bash
# Copies the rtl folder of a sign-off run whose rtl check failed to
# build/keep/, before another run empties it.
set -euo pipefail

out=${1:?usage: scripts/keep_rtl.sh SIGNOFF_OUT_FOLDER}
report=$out/report.json
[ -f "$report" ] || { echo "keep_rtl: no $report"; exit 1; }

status=$(python3 -c "
import json, sys
checks = json.load(open(sys.argv[1]))['checks']
print(checks['rtl']['status'] if 'rtl' in checks else 'not run')
" "$report")

if [ "$status" = pass ] || [ "$status" = "not run" ]; then
  echo "keep_rtl: rtl check of $out: $status, nothing kept"
  exit 0
fi

kept=build/keep/rtl/$(basename "$out")-$(date -u +%Y%m%dT%H%M%SZ)
mkdir -p "$kept"
cp -r "$out/rtl" "$report" "$kept/"
[ -d "$out/layout" ] && cp "$out"/layout/*.v "$kept/" 2>/dev/null || true
echo "keep_rtl: rtl check of $out: $status, folder kept in $kept"
