#!/bin/sh
# Fails on a layout log line that marks an error or a constraint that matched nothing. A third argument names
# lines that another check of the stage has judged already.
pattern=$1
logs=$2
judged=${3:-}
ls "$logs"/*.log > /dev/null || exit 1
if [ -n "$judged" ]; then
  found=$(grep -E -H "$pattern" "$logs"/*.log | grep -v -E "$judged")
else
  found=$(grep -E -H "$pattern" "$logs"/*.log)
fi
if [ -n "$found" ]; then
  echo "$found"
  echo "layout logs show the failures above" >&2
  exit 1
fi
