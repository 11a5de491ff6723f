#!/bin/sh
# Judge one model run and write its result line

name=$1
log=$2
expect=$3
status=$(cat "${log%.log}.status")
explored=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired in \([0-9]*\)s\.$/\1 states, \2 s/p' "$log" | tail -n 1)
finding=$(awk '/error trace for the error:/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' "$log")

# Classify the run
if [ "$status" = 124 ]; then
  verdict=FAIL
  finding="timed out"
elif grep -q "No error found" "$log"; then
  if [ "$expect" = pass ]; then verdict=PASS; else verdict=FAIL; finding="expected counterexample not found"; fi
elif [ -n "$finding" ] && [ "$expect" != pass ] && echo "$finding" | grep -qF "$expect"; then
  verdict=PASS
else
  verdict=FAIL
  [ -z "$finding" ] && finding="checker ended with status $status"
fi

line="$name: $verdict, ${explored:-no count}, ${finding:-no error}"
echo "model $line"
echo "$line" > "${log%.log}.result"
