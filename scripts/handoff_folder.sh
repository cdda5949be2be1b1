#!/usr/bin/env bash
# Hand-off folder from a built hand-off: handoff_folder.sh BUILT_DIR FOLDER
set -eu -o pipefail

built=${1:-}
folder=${2:-}
if [[ $# -ne 2 || ! -d $built ]]; then
  echo "usage: $0 BUILT_DIR FOLDER (BUILT_DIR from make handoff)" >&2
  exit 2
fi
cd "$(dirname "$0")/.."

# Views that a chip team reads as text go in git, the rest only by size and sum
text_views=(juliet_cpe.lef cpe_tile.lef
  juliet_cpe_slow.lib juliet_cpe_typ.lib juliet_cpe_fast.lib
  cpe_tile_slow.lib cpe_tile_typ.lib cpe_tile_fast.lib
  juliet_cpe_func.sdc juliet_cpe_shift.sdc
  juliet_cpe.v.gz cpe_tile.v.gz)
binary_views=(juliet_cpe.gds cpe_tile.gds juliet_cpe.spef cpe_tile.spef)
for name in "${text_views[@]}" "${binary_views[@]}"; do
  if [[ ! -s $built/$name ]]; then
    echo "FAIL handoff folder: $built/$name is missing or empty" >&2
    exit 1
  fi
done

mkdir -p "$folder"
for name in "${text_views[@]}"; do
  cp "$built/$name" "$folder/$name"
done

# The build records the commit it ran at
if [[ ! -s $built/commit.txt ]] || [[ $(wc -l < "$built/commit.txt") -ne 1 ]]; then
  echo "FAIL handoff folder: $built/commit.txt names no clean commit" >&2
  exit 1
fi
commit=$(cat "$built/commit.txt")

{
  echo "# Size in bytes, SHA-256 and name of each view kept out of git"
  for name in "${binary_views[@]}"; do
    printf '%s  %s  %s\n' "$(stat -c %s "$built/$name")" "$(sha256sum "$built/$name" | cut -d ' ' -f 1)" "$name"
  done
} > "$folder/manifest.txt"
cp "$built/commit.txt" "$folder/commit.txt"
echo "hand-off folder $folder from $built, built at commit $commit"
