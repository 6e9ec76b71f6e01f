#!/bin/bash
# Memory watch beside a long run

# Log the five largest processes every interval until the watched process ends, then the kernel's
# out-of-memory kills since the watch began
set -u
watched=${1:?usage: memory_watch.sh PID LOG [SECONDS]}
log=${2:?usage: memory_watch.sh PID LOG [SECONDS]}
interval=${3:-15}
if ! before=$(dmesg 2>/dev/null | wc -l); then
    echo "memory watch: FAIL the kernel log cannot be read"
    exit 1
fi
echo "memory watch: pid $watched from $(date -u +%FT%TZ)" > "$log"
while kill -0 "$watched" 2>/dev/null; do
    {
        echo "$(date -u +%T) available $(awk '/MemAvailable/ {printf "%.1f GB", $2 / 1048576}' /proc/meminfo)"
        ps -eo pid,rss,args --sort=-rss --no-headers | head -5 \
            | awk '{printf "  %s %.1f GB %s\n", $1, $2 / 1048576, substr($0, index($0, $3), 100)}'
    } >> "$log"
    sleep "$interval"
done
echo "memory watch: pid $watched ended at $(date -u +%FT%TZ)" >> "$log"

# Report the kills that the kernel logged during the watch
if ! kills=$(dmesg 2>/dev/null | tail -n +$((before + 1))); then
    echo "memory watch: FAIL the kernel log cannot be read" >> "$log"
    exit 1
fi
echo "$kills" | grep -iE "out of memory|killed process" >> "$log" || echo "memory watch: no out-of-memory kill logged" >> "$log"
