#!/bin/sh
# Peak memory of a command

# Run the command and sample the machine's used memory every 10 s
# The figure is the whole machine's (total less available), so it counts whatever else runs beside
# the command.
report=$1
shift
mkdir -p "$(dirname "$report")"
used() { awk '/^MemTotal/ {total = $2} /^MemAvailable/ {free = $2} END {printf "%.1f", (total - free) / 1048576}' /proc/meminfo; }
start=$(date +%s)
"$@" &
command=$!
peak=0
while kill -0 $command 2>/dev/null; do
  now=$(used)
  peak=$(echo "$now $peak" | awk '{print ($1 > $2) ? $1 : $2}')
  echo "$(date -u +%H:%M:%S) $now GB" >> "$report.samples"
  sleep 10
done
wait $command
status=$?
minutes=$(( ($(date +%s) - start) / 60 ))
echo "command: $*" > "$report"
echo "exit status: $status" >> "$report"
echo "wall time: $minutes min" >> "$report"
echo "peak memory in use on the machine: $peak GB of $(awk '/^MemTotal/ {printf "%.1f", $2 / 1048576}' /proc/meminfo) GB" >> "$report"
cat "$report"
exit $status
