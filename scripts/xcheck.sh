#!/usr/bin/env bash
# Four-state reset check

set -u
cd "$(dirname "$0")/.."

BUILD=build/xcheck
SRAM=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH=tests/xcheck/spf_xcheck_tb.sv
start=$(date +%s)

fail() {
  echo "xcheck: $*"
  echo "xcheck: FAIL"
  exit 1
}

# Tools and files
for tool in iverilog vvp yosys timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
MODELS="$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v"
for file in $BENCH rtl/spf_top.sv rtl/spf_clock_gate.sv $MODELS; do
  [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$BUILD"

# Convert the modules that Icarus cannot elaborate
# Icarus 13 rejects a loop index followed by a further select into a
# multi-dimensional packed array (stub_data[l][31:18], ahead[j][i]), so these
# modules are elaborated by Yosys and written back as plain Verilog. Their if and
# case statements become multiplexers, which give X on an unknown select where the
# RTL would take one branch, so this part of the check is the more pessimistic.
# A write to one element of a packed array becomes a bitwise multiplexer,
# which write_verilog leaves as a cell that Icarus does not know, so it is
# mapped to gates.
CONVERTED="spf_bin_writer spf_distributor spf_pair_queue spf_window_engine"
convert_files=""
convert_tops=""
for module in $CONVERTED; do
  convert_files="$convert_files rtl/$module.sv"
  convert_tops="$convert_tops --top $module"
done
echo "xcheck: converting$(printf ' %s' $CONVERTED) with yosys"
if ! TMPDIR=/tmp timeout 60 yosys -q -l "$BUILD/convert.log" -p "read_verilog -sv -lib rtl/spf_clock_gate.sv; \
    read_slang $convert_files $convert_tops; proc; bwmuxmap; opt_clean; \
    write_verilog -noattr $BUILD/converted.v" > /dev/null 2>&1; then
  grep -i -m 10 "error" "$BUILD/convert.log"
  fail "conversion failed, see $BUILD/convert.log"
fi

# Compile the bench with the kit's memory and clock-gate models
# The concurrent assertions of the partition are skipped, because Icarus does not
# support them.
rtl_files=""
for file in rtl/*.sv; do
  case " $CONVERTED " in
    *" $(basename "$file" .sv) "*) ;;
    *) rtl_files="$rtl_files $file" ;;
  esac
done
echo "xcheck: compiling $BUILD/xcheck.vvp"
if ! timeout 60 iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s spf_xcheck_tb -o "$BUILD/xcheck.vvp" \
    $BENCH $rtl_files "$BUILD/converted.v" $MODELS > "$BUILD/compile.log" 2>&1; then
  grep -m 10 "error" "$BUILD/compile.log"
  fail "compile failed, see $BUILD/compile.log"
fi

# Run the bench with reset and without
run_bench() {
  local name=$1
  shift
  local log="$BUILD/$name.log"
  timeout 60 vvp -n "$BUILD/xcheck.vvp" "$@" > "$log" 2>&1
  local status=$?
  grep "^xcheck:" "$log" | sed "s/^xcheck:/  $name:/"
  verdict=$(grep -E "^XCHECK (PASS|FAIL)$" "$log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$verdict" ]; then
    verdict="no verdict, exit status $status, see $log"
  fi
}

echo "xcheck: run reset"
run_bench reset
reset_verdict=$verdict
echo "xcheck: run no_reset, which must fail"
run_bench no_reset +no_reset
no_reset_verdict=$verdict

# Report both runs
echo "xcheck: reset     $reset_verdict"
echo "xcheck: no_reset  $no_reset_verdict"
echo "xcheck: $(( $(date +%s) - start )) s"
[ "$reset_verdict" = "XCHECK PASS" ] || fail "unknown control output after reset"
[ "$no_reset_verdict" = "XCHECK FAIL" ] || fail "the run without reset did not fail"
echo "xcheck: pass"
