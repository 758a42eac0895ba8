#!/usr/bin/env bash
set -euo pipefail

log=$1
if [ ! -s "$log" ]; then
  echo "no log at $log"
  exit 1
fi

# An object query in the SDC that matches nothing leaves only a warning.
pattern="^\[WARNING STA-[0-9]+\] (port|pin|net|instance|cell|clock|lib cell|library) '[^']*' not found\.$"
if grep -E "$pattern" "$log"; then
  echo "constraints in $log match nothing"
  exit 1
fi
echo "every SDC query in $log matched"
