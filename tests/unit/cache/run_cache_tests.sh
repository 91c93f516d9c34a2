#!/bin/bash
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/cache/unit}
SEEDS=${SEEDS:-"1 2 3"}
DEPTHS=${DEPTHS:-"16 8 24"}
RANDOM_FOOTPRINTS=${RANDOM_FOOTPRINTS:-300}
SIMULATOR=${SIMULATOR:-verilator}                # or four-state, whose command ending in -f is SIMULATE
case "$SIMULATOR" in
  verilator) ;;
  four-state)
    if [ -z "${SIMULATE:-}" ]; then
      echo "SIMULATE does not name the four-state simulator's command"
      exit 1
    fi ;;
  *)
    echo "unknown SIMULATOR $SIMULATOR"
    exit 1 ;;
esac
mkdir -p "$BUILD"

# Behavioural clock gate in place of the wrapper, which instantiates a kit cell.
cat > "$BUILD/tex_clock_gate_stand_in.v" <<'VERILOG'
module tex_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);
  reg enable_latched;
  always @(clk or enable or test_enable)
    if (!clk)
      enable_latched = enable | test_enable;
  assign gated_clk = clk & enable_latched;
endmodule
VERILOG

RTL=${RTL:-$ROOT/rtl}
SOURCES="$ROOT/tests/unit/cache/tb_tex_cache.sv
$ROOT/tests/unit/cache/fakeram_256x64_model.v
$BUILD/tex_clock_gate_stand_in.v
$RTL/tex_sram_256x64.v
$RTL/tex_banks.v
$RTL/tex_fill_fifo.v
$RTL/tex_fill.v
$RTL/tex_miss_queue.v
$RTL/tex_tags.v
$RTL/tex_cache.v"

passed=0
failed=0
for depth in $DEPTHS; do
  object="$BUILD/depth$depth"
  if [ "$SIMULATOR" = verilator ]; then
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
         -GMISS_QUEUE_DEPTH=$depth --top-module tb_tex_cache -Mdir "$object" -o sim $SOURCES \
         > "$object.build.log" 2>&1; then
      echo "build failed for depth $depth, see $object.build.log"
      failed=$((failed + 1))
      continue
    fi
  fi
  for seed in $SEEDS; do
    commands="$BUILD/probes_seed$seed.hex"
    python3 "$ROOT/tests/unit/cache/gen_cache_probes.py" --seed "$seed" --random "$RANDOM_FOOTPRINTS" --out "$commands" > /dev/null || exit 1
    log="$BUILD/${SIMULATOR}_depth${depth}_seed$seed.log"
    if [ "$SIMULATOR" = verilator ]; then
      "$object/sim" +commands="$commands" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
    else
      arguments="$BUILD/depth${depth}_seed$seed.f"
      printf '%s\n' --top tb_tex_cache -G MISS_QUEUE_DEPTH=$depth +commands="$commands" +seed="$seed" $SOURCES > "$arguments"
      $SIMULATE "$arguments" > "$log" 2>&1
    fi
    if grep -q '^PASS$' "$log" && ! grep -qE '^FAIL$|ERROR' "$log"; then
      passed=$((passed + 1))
      echo "pass: depth $depth seed $seed: $(grep '^tb_tex_cache:' "$log")"
    else
      failed=$((failed + 1))
      echo "FAIL: depth $depth seed $seed, see $log"
      grep -m 5 ERROR "$log"
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
