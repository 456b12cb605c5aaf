#!/usr/bin/env bash
# =============================================================================
# stamp.sh      Content stamp of a stage's inputs
# =============================================================================

set -euo pipefail

dry=0
if [ "${1:-}" = --dry ]; then
  dry=1
  shift
fi
stamp=$1
settings=$2
shift 2

# Digest of settings, names and contents
present=()
absent=()
for file in "$@"; do
  if [ -f "$file" ]; then present+=("$file"); else absent+=("$file"); fi
done

# Folders are left out so that a frozen copy of the sources matches
listing="settings $settings"$'\n'
if [ ${#present[@]} -gt 0 ]; then
  while read -r sum path; do
    listing+="$sum ${path##*/}"$'\n'
  done < <(sha256sum -- "${present[@]}")
fi
for file in "${absent[@]}"; do
  listing+="absent ${file##*/}"$'\n'
done
read -r digest _ < <(printf '%s' "$listing" | sha256sum)

# Compare and replace, by rename to keep concurrent runs safe
recorded=
if [ -f "$stamp" ]; then
  read -r recorded < "$stamp" || true
fi

if [ "$recorded" = "$digest" ]; then
  echo same
  exit 0
fi

# A new stamp is dated 1970 to keep what the build already holds, and a
# missing output is built anyway. Inputs with edits not yet committed date
# it instead, so that an edit made before the first run is not lost.
edited=()
if [ ! -f "$stamp" ] && [ ${#present[@]} -gt 0 ]; then
  while IFS= read -r line; do
    edited+=("${line:3}")
  done < <(git --no-optional-locks status --porcelain --no-renames -- "${present[@]}" 2>/dev/null || true)
fi

# A dry run writes nothing, so that an edit tried under make -n and then
# undone leaves the stamp as it was. A missing stamp is stood in for by its
# edited inputs, whose dates it would take.
if [ $dry -eq 1 ]; then
  if [ -f "$stamp" ]; then echo changed; else echo missing "${edited[@]}"; fi
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
temporary=$(mktemp "$stamp.XXXXXX")
chmod 644 "$temporary"
echo "$digest" > "$temporary"
if [ -f "$stamp" ]; then
  state=changed
else
  newest=0
  for file in "${edited[@]}"; do
    date=$(stat -c %Y "$file")
    if [ "$date" -gt $newest ]; then newest=$date; fi
  done
  touch -d @$newest "$temporary"
  state=new
fi
mv -f "$temporary" "$stamp"
echo $state
