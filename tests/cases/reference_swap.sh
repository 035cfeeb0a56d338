#!/bin/sh
set -e

# exchange pT bits 0 and 1 of cand_first; renaming every name that holds them
# leaves the inner nets as they were and crosses the two port bits
sed -e 's/cand_first\[11\]/cand_first[swap]/g' \
    -e 's/cand_first\[12\]/cand_first[11]/g' \
    -e 's/cand_first\[swap\]/cand_first[12]/g' "$1" > "$2"

if cmp -s "$1" "$2"; then
  echo "reference_swap: $1 has no cand_first[11] or cand_first[12]" >&2
  exit 1
fi
