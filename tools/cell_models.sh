#!/usr/bin/env bash
# Cell models from Liberty
# Usage: cell_models.sh OUTPUT LIBERTY...
set -euo pipefail

output=$1
shift
options=()
for library in "$@"; do
  options+=(--lib "$library")
done

# Clock gates get no model here (UTIL-014), so the caller writes its own
gatesyn models "${options[@]}" -o "$output"
