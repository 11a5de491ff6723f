#!/bin/sh
# Judge one model run and write its result line

name=$1
log=$2
expect=$3
status=$(cat "${log%.log}.status" 2>/dev/null)
summary=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in \([0-9]*\)s\.$/\1 states, \2 rules fired, \3 s/p' "$log" | tail -n 1)
finding=$(awk '/error trace for the error:/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' "$log")

# A pass needs a finished search with no error, and a planted fault needs its own finding
if [ "$status" = 124 ]; then
  verdict=FAIL
  finding="timed out after the search limit"
elif [ -z "$summary" ]; then
  verdict=FAIL
  finding="no final state count (checker status ${status:-missing})"
elif [ "$expect" = pass ]; then
  if [ "$status" = 0 ] && grep -q "No error found" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    [ -z "$finding" ] && finding="checker ended with status $status"
  fi
elif [ -z "$finding" ]; then
  verdict=FAIL
  finding="planted fault not found"
elif echo "$finding" | grep -qF "$expect"; then
  verdict=PASS
else
  verdict=FAIL
  finding="wrong finding: $finding"
fi

line="$name: $verdict, ${summary:-no count}, ${finding:-no error}"
echo "model $line"
echo "$line" > "${log%.log}.result"
[ "$verdict" = PASS ]
