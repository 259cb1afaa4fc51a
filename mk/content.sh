#!/bin/sh
# writes build/content/<file>.md5 for every source file that a stage reads,
# rewriting a digest only when the file's content changed; a digest made for
# the first time is dated back, so a build folder kept from an earlier
# checkout is not redone for the new dates alone
for file in $(find rtl syn flow constraints scripts tb signoff designs design.json $(test -d eco && echo eco) -type f | sort); do
  digest=build/content/$file.md5
  if [ ! -f "$digest" ]; then
    mkdir -p "$(dirname "$digest")"
    md5sum "$file" > "$digest"
    touch -d @0 "$digest"
  elif ! md5sum "$file" | cmp -s - "$digest"; then
    md5sum "$file" > "$digest"
  fi
done
