#!/bin/bash
# Waits until the machine has at least $1 GB available, checking every 20 seconds. Callers take turns
# through a lock and each holds it 90 seconds more, so that runs that make starts together begin one
# after another, each after the one before it has grown.
need_mb=$(( ${1:?usage: wait_memory.sh GB} * 1024 ))
mkdir -p build/signoff
exec 9> build/signoff/start.lock
flock 9
while [ "$(awk '/MemAvailable/ {print int($2 / 1024)}' /proc/meminfo)" -lt "$need_mb" ]; do
  sleep 20
done
sleep "${WAIT_MEMORY_SETTLE_S:-90}"
