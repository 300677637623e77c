#!/bin/bash
# View read-back on the views as built

set -eo pipefail

# List each report of check-views and the files that it reads
database=$(mktemp)
trap 'rm -f "$database"' EXIT
make -pq "$@" check-views > "$database" 2>/dev/null || true
held=$(awk '
  /^[^#\t ][^ ]*:( |$)/ && !/^[^ ]*:=/ {
    target = substr($1, 1, length($1) - 1)
    if (!(target in reads)) {
      $1 = ""
      reads[target] = $0
    }
  }
  END {
    count = split(reads["check-views"], reports, " ")
    for (report = 1; report <= count; report++) {
      files = split(reads[reports[report]], read, " ")
      for (file = 1; file <= files; file++) {
        if (read[file] != "|") print read[file]
      }
    }
  }' "$database" | sort -u)
if [ -z "$held" ]; then
  echo "read_back_views: make lists no report under check-views"
  exit 2
fi

# Hold those files as they stand and rerun every report. In a copied tree
# or after a source edit, make would otherwise rebuild the layout first.
echo "read_back_views: rerunning the reports on $(echo "$held" | wc -l) files as they stand"
options=()
for file in $held; do
  options+=(-o "$file")
done
make -B "${options[@]}" "$@" check-views
