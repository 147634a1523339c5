#!/bin/sh
# Fails on a layout log line that marks an error or a constraint that matched nothing.
pattern=$1
logs=$2
ls "$logs"/*.log > /dev/null || exit 1
if grep -E -H "$pattern" "$logs"/*.log; then
  echo "layout logs show the failures above" >&2
  exit 1
fi
