#!/bin/bash
# Log the machine's load and memory every INTERVAL seconds until killed:
#   time (UTC), load averages over 1, 5 and 15 minutes, processors, memory in use and available (MiB)
# usage: usage_sampler.sh LOG INTERVAL
set -eu
log=$1
interval=$2
echo "# time load1 load5 load15 processors used_mib available_mib" > "$log"
while :; do
  read -r load1 load5 load15 _ < /proc/loadavg
  read -r used available < <(free -m | awk '/^Mem:/ { print $3, $7 }')
  echo "$(date -u +%H:%M:%S) $load1 $load5 $load15 $(nproc) $used $available" >> "$log"
  sleep "$interval"
done
