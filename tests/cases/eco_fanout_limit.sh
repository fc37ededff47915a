#!/bin/bash
# ============================================================================
# eco_fanout_limit.sh : project tree whose mode constraints cap fanout at 6
# ============================================================================

# Bad input of the ECO's closing electrical check. The copy of the project
# links every folder but sdc/, whose mode constraints gain a fanout limit
# of 6, under the 8 that every net of a good build keeps. The ECO's own
# repairs read the flow constraints, which stay as they are, so only the
# closing check sees the lower limit.

set -euo pipefail
project=$(readlink -f "$1")
tree=$2

rm -rf "$tree"
mkdir -p "$tree"
for entry in "$project"/*; do
  name=$(basename "$entry")
  if [ "$name" != sdc ] && [ "$name" != build ]; then
    ln -s "$entry" "$tree/$name"
  fi
done
cp -r "$project/sdc" "$tree/sdc"
for mode in func capture shift mbist; do
  echo "set_max_fanout 6 [current_design]" >> "$tree/sdc/bfd_chip_$mode.sdc"
done
echo "CASE mode constraints of $tree/sdc cap fanout at 6"
