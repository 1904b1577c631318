#!/bin/sh
folder=$1
shift
log=$(mktemp)
trap 'rm -f "$log"' EXIT

# Only "patching file" lines may come back, because an offset, fuzz, a
# reversed patch or a failed hunk means that the patch was made against
# other text.
for file in "$@"; do
  if ! patch -d "$folder" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < "$file" > "$log" 2>&1 \
      || grep -qv '^patching file ' "$log"; then
    cat "$log"
    echo "$file does not apply cleanly to $folder"
    exit 1
  fi
  echo "applied $file"
done
