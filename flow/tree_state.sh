#!/usr/bin/env bash
# The work tree at the start of a build, and whether it still holds when the manifest is written
#   tree_state.sh start FILE [--clean]   record HEAD and clean or dirty; --clean refuses a dirty tree
#   tree_state.sh check FILE             print "COMMIT clean" or "COMMIT dirty"
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

case ${1:-} in
  start)
    file=$2
    changes=$(git -C "$root" status --porcelain)
    if [ -n "$changes" ] && [ "${3:-}" = --clean ]; then
      echo "release: the tree has changes; commit or remove them first:" >&2
      echo "$changes" >&2
      exit 1
    fi
    state=clean
    if [ -n "$changes" ]; then state=dirty; fi
    mkdir -p "$(dirname "$file")"
    echo "$(git -C "$root" rev-parse HEAD) $state" > "$file"
    ;;
  check)
    file=$2
    if [ ! -s "$file" ]; then
      echo "tree_state: no record of the tree at the start in $file (make handoff writes it)" >&2
      exit 1
    fi
    read -r commit state < "$file"
    # Sign-off's --record rewrites runs/signoff.csv during a release, so that file alone may change.
    changed=$( { git -C "$root" diff --name-only "$commit"; git -C "$root" ls-files --others --exclude-standard; } |
      grep -vx 'runs/signoff.csv' || true)
    if [ "$state" = clean ] && [ "$(git -C "$root" rev-parse HEAD)" = "$commit" ] && [ -z "$changed" ]; then
      echo "$commit clean"
    else
      echo "$commit dirty"
    fi
    ;;
  *)
    echo "usage: tree_state.sh start FILE [--clean] | check FILE" >&2
    exit 2
    ;;
esac
