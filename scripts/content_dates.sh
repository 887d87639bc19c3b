#!/usr/bin/env bash
# make judges by date; this gives every tracked file whose content is unchanged since the last build
# the date it had then, so that a stage is redone only when the content of one of its inputs changed
set -eu

store=build/content
mkdir -p "$store"
exec 9> "$store/lock"
flock 9
list="$store/files.tsv"
touch "$list"
fresh="$store/files.new"
: > "$fresh"

declare -A known
while IFS=$'\t' read -r path hash stamp; do
  known["$path"]="$hash"$'\t'"$stamp"
done < "$list"

git ls-files -z 2>/dev/null | while IFS= read -r -d '' path; do
  [ -f "$path" ] || continue
  hash=$(sha1sum "$path" | cut -c1-40)
  entry="${known[$path]:-}"
  if [ -n "$entry" ] && [ "${entry%%$'\t'*}" = "$hash" ]; then
    stamp="${entry#*$'\t'}"
    touch -m -d "@$stamp" "$path"
  else
    stamp=$(date +%s)
  fi
  printf '%s\t%s\t%s\n' "$path" "$hash" "$stamp" >> "$fresh"
done
mv "$fresh" "$list"
