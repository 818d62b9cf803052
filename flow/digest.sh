#!/bin/sh
# TARGET is rewritten only when the digest of the inputs changed, so make reruns a stage after a change of
# content and never after a fresh checkout alone.
target=$1
shift
mkdir -p "$(dirname "$target")"
temporary=$target.new
: > "$temporary"
for item in "$@"; do
  case $item in
    *=*) echo "$item" >> "$temporary" ;;
    *) sha256sum "$item" >> "$temporary" || exit 1 ;;
  esac
done
if cmp -s "$temporary" "$target"; then
  rm "$temporary"
else
  mv "$temporary" "$target"
fi
