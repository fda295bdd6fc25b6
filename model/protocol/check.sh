#!/usr/bin/env bash
set -eu

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/model}
limit=${MODEL_TIME_LIMIT:-300}
fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
fi

if ! command -v rumur >/dev/null; then
  apt-get update && apt-get install -y rumur
fi
mkdir -p "$build"

# check model config sed_script: generate, compile and run one configuration
check() {
  local name=$1 model=$2 script=$3
  sed -e "$script" "$here/$model" > "$build/$name.m"
  rumur --threads 4 --deadlock-detection off "$build/$name.m" --output "$build/$name.c"
  cc -O2 -mcx16 -pthread "$build/$name.c" -o "$build/$name"

  local status=0 start=$SECONDS
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  grep -E "states, .* rules fired" "$build/$name.log" | sed "s/^[[:space:]]*/$name: /" || true
  echo "$name: $((SECONDS - start)) s"
  if [ "$status" -eq 124 ]; then
    echo "$name: did not finish in $limit s" >&2
    return 1
  fi
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    grep -E -A2 "error trace for the error|violated" "$build/$name.log" | grep -v '^$' | head -4 >&2 || true
    echo "$name: failed, see $build/$name.log" >&2
    return 1
  fi
}

if [ "$fault" -eq 1 ]; then
  check messages_fault link_messages.m 's/CLASSES : 2;/CLASSES : 1;/; s/FAULT : false;/FAULT : true;/'
  exit 0
fi

check messages_tc0 link_messages.m 's/CLASSES : 2;/CLASSES : 1;/'
check messages_two_classes link_messages.m 's/TC0_UNITS : 2;/TC0_UNITS : 1;/; s/COUNT_SIZE : 3;/COUNT_SIZE : 2;/; s/DEPTH : 2;/DEPTH : 1;/; /^liveness/,$d'
check tx_pipeline_tc0 link_tx_pipeline.m 's/CLASSES : 2;/CLASSES : 1;/'
check tx_pipeline_two_classes link_tx_pipeline.m '/^liveness/,$d'
