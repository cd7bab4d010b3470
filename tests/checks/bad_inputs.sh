#!/bin/bash
# Bad-input tests of the layout checks
# Usage: tests/checks/bad_inputs.sh slots|area|clock|views|trunk|ports ...

set -u
bad_dir=${BAD_DIR:-build/reports/bad}
openroad="openroad -exit -no_init -threads 4"
mkdir -p "$bad_dir"
failures=0

# Run a check and hold its exit status and log to what is expected
# The expected status is pass, fail or any. A pattern that starts with ! must match no line.
run_check() {
  local name=$1 log=$2 expected=$3 command=$4
  shift 4
  echo "Test $name: $command"
  eval "$command" > "$log" 2>&1
  local status=$?
  local problems=0
  grep -E '^(\[[a-z]+\] )?(CHECK|FAIL|OVER|MISSING) ' "$log" | cut -c1-160 | head -12
  if [ "$expected" = pass ] && [ $status -ne 0 ]; then
    echo "Test $name: the check failed (exit status $status)"
    problems=1
  fi
  if [ "$expected" = fail ] && [ $status -eq 0 ]; then
    echo "Test $name: the check passed"
    problems=1
  fi
  for pattern in "$@"; do
    if [ "${pattern:0:1}" = "!" ]; then
      if grep -qE -- "${pattern:1}" "$log"; then
        echo "Test $name: a line matches '${pattern:1}'"
        problems=1
      fi
    elif ! grep -qE -- "$pattern" "$log"; then
      echo "Test $name: no line matches '$pattern'"
      problems=1
    fi
  done
  if [ $problems -eq 0 ]; then
    echo "Test $name: as expected"
  else
    echo "Test $name: FAILED, see $log"
    failures=$((failures + 1))
  fi
}

# Make a damaged copy of a database
make_input() {
  local name=$1 log=$2
  shift 2
  echo "Test $name: making the bad input"
  if ! env "$@" > "$log" 2>&1; then
    echo "Test $name: FAILED to make the bad input, see $log"
    failures=$((failures + 1))
    return 1
  fi
  grep '^Test:' "$log"
}

for check in "$@"; do
  case $check in

    slots)
      database=${SLOTS_DB:-build/flow/2_3_slice.odb}
      slot_file=${SLOTS_FILE:-build/flow/slots.tsv}
      run_check "slots on $database" "$bad_dir/slots_good.log" pass \
        "CHECK_DB=$database CHECK_SLOTS=$slot_file $openroad flow/checks/check_slots.tcl"
      make_input slots "$bad_dir/slots_input.log" TEST_DB="$database" TEST_SLOTS="$slot_file" \
        TEST_OUT="$bad_dir/slots.odb" $openroad tests/checks/move_slot_register.tcl || continue
      run_check "slots with a register moved and one deleted" "$bad_dir/slots.log" fail \
        "CHECK_DB=$bad_dir/slots.odb CHECK_SLOTS=$slot_file $openroad flow/checks/check_slots.tcl" \
        "^OVER .* 3\.000$" "^MISSING " \
        "^CHECK slots FAIL: largest distance 3\.000 um, 1 over 2\.0 um, 1 missing"
      ;;

    area)
      database=${AREA_DB:-build/flow/2_1_floorplan.odb}
      netlist=${AREA_NETLIST:-build/flow/1_synth.v}
      run_check "area on $database" "$bad_dir/area_good.log" pass \
        "CHECK_DB=$database CHECK_NETLIST=$netlist $openroad flow/checks/check_area.tcl"
      make_input area "$bad_dir/area_input.log" TEST_DB="$database" \
        TEST_OUT="$bad_dir/area.odb" $openroad tests/checks/stretch_outline.tcl || continue
      run_check "area with a wider outline and 30% SLVT" "$bad_dir/area.log" fail \
        "CHECK_DB=$bad_dir/area.odb CHECK_NETLIST=$netlist $openroad flow/checks/check_area.tcl" \
        "^FAIL utilization: " "^FAIL outline: die 341\.472 x 157\.680" "^FAIL die_ratio: " "^FAIL core_ratio: " "^FAIL slvt_share: 30\." \
        "^CHECK area FAIL: "
      ;;

    clock)
      # The clock-path slew limit comes from a test SDC, since the functional one sets none.
      database=${CLOCK_DB:-build/flow/4_cts.odb}
      sdc=tests/cases/clock_slew_limit/func.sdc
      late_sram='latency max [0-9.]+ ps at u_record_buffer\.u_bank1\.u_ram/clk$'
      run_check "clock on $database" "$bad_dir/clock_good.log" any \
        "CHECK_DB=$database CHECK_SDC=$sdc $openroad flow/checks/check_clock.tcl" \
        "^\[slow\] PASS slew fabric_clk: " "^\[fast\] PASS slew fabric_clk: " "!$late_sram"
      make_input clock "$bad_dir/clock_input.log" TEST_DB="$database" \
        TEST_OUT="$bad_dir/clock.odb" $openroad tests/checks/slow_clock_branch.tcl || continue
      run_check "clock with a late SRAM branch and a weak fabric leaf" "$bad_dir/clock.log" fail \
        "CHECK_DB=$bad_dir/clock.odb CHECK_SDC=$sdc $openroad flow/checks/check_clock.tcl" \
        "^\[slow\] Clock core_clk: $late_sram" "^\[fast\] Clock core_clk: $late_sram" \
        "^\[slow\] FAIL insertion core_clk: " "^\[slow\] FAIL skew core_clk: " \
        "^\[slow\] FAIL slew fabric_clk: " "^\[fast\] FAIL slew fabric_clk: " \
        "^CHECK clock FAIL: slow: .*; fast: "
      run_check "clock in the shift mode with a late SRAM branch" "$bad_dir/clock_shift.log" fail \
        "CHECK_DB=$bad_dir/clock.odb CHECK_MODE=shift CHECK_SDC=constraints/shift.sdc $openroad flow/checks/check_clock.tcl" \
        "^\[slow\] PASS registers clocked: " "^\[slow\] Clock core_clk: $late_sram" \
        "^\[slow\] FAIL insertion core_clk: " "^CHECK clock FAIL: slow: "
      # Hold scan_en at the port, which stops the edge at every clock gate
      { cat constraints/shift.sdc; echo "set_case_analysis 1 [get_ports scan_en]"; } > "$bad_dir/shift_port_case.sdc"
      run_check "clock in the shift mode with scan_en held at the port" "$bad_dir/clock_port_case.log" fail \
        "CHECK_DB=$database CHECK_MODE=shift CHECK_SDC=$bad_dir/shift_port_case.sdc $openroad flow/checks/check_clock.tcl" \
        "^\[slow\] UNCLOCKED " "^CHECK clock FAIL: slow: [0-9]+ clock pins of core_clk get no clock edge in the shift mode"
      ;;

    views)
      views=${VIEWS_DIR:-build/views}
      layout=${VIEWS_DEF:-build/flow/6_final.def}
      arguments="--def $layout --netlist $views/extractor.v --config signoff/extractor.toml"
      run_check "views in $views" "$bad_dir/views_good.log" pass \
        "python3 flow/checks/check_views.py $arguments --lef $views/extractor.lef \
          --model $views/extractor_slow_func.lib $views/extractor_slow_func_model.sdc \
          --model $views/extractor_slow_shift.lib $views/extractor_slow_shift_model.sdc"
      make_input views "$bad_dir/views_input.log" python3 tests/checks/damage_views.py \
        "$views/extractor.lef" "$views/extractor_slow_func.lib" "$bad_dir/views.lef" "$bad_dir/views.lib" || continue
      run_check "views with a pin dropped, a pin moved and an output without arcs" "$bad_dir/views.log" fail \
        "python3 flow/checks/check_views.py $arguments --lef $bad_dir/views.lef \
          --model $bad_dir/views.lib $views/extractor_slow_func_model.sdc" \
        "^FAIL lef_pins: .*missing \['intensity_tvalid'\]" "^FAIL lef_shapes: 1 pins .*pixel_tvalid" \
        "^FAIL extractor_slow_func_arcs: 1 pins .*intensity_tlast" "^CHECK views FAIL: "
      run_check "views with a model whose scan_en has no arcs taken as the shift model" "$bad_dir/views_shift.log" fail \
        "python3 flow/checks/check_views.py $arguments --lef $views/extractor.lef \
          --model $views/extractor_slow_func.lib $views/extractor_slow_shift_model.sdc" \
        "^FAIL extractor_slow_func_arcs: 1 pins .*scan_en" "^CHECK views FAIL: "
      head -n 400 "$views/extractor_slow_func.lib" > "$bad_dir/views_cut.lib"
      run_check "views read back with a model cut short" "$bad_dir/views_read.log" fail \
        "VIEW_LEF=$views/extractor.lef VIEW_LIBERTY=$bad_dir/views_cut.lib $openroad flow/checks/read_views.tcl" \
        "!^CHECK views read PASS"
      ;;

    ports)
      # The port margin report must stop on a missing view and on a port that nothing times
      views=${VIEWS_DIR:-build/views}
      mkdir -p "$bad_dir/ports_empty" "$bad_dir/ports_views"
      run_check "port margins on an empty views folder" "$bad_dir/ports_empty.log" fail \
        "VIEW_DIR=$bad_dir/ports_empty VIEW_CORNER=slow VIEW_MODE=func $openroad flow/port_margins.tcl" \
        "^PORTS ERROR no file " "!^PORTS DONE"
      ln -sf "$(realpath "$views/extractor.v")" "$bad_dir/ports_views/extractor.v"
      ln -sf "$(realpath "$views/extractor.spef")" "$bad_dir/ports_views/extractor.spef"
      grep -v -F "[get_ports {record_tvalid}]" "$views/extractor_func.sdc" > "$bad_dir/ports_views/extractor_func.sdc"
      echo "Test: constraints without the lines of record_tvalid"
      run_check "port margins with record_tvalid left without an input delay" "$bad_dir/ports_untimed.log" fail \
        "VIEW_DIR=$bad_dir/ports_views VIEW_CORNER=slow VIEW_MODE=func $openroad flow/port_margins.tcl" \
        "^PORTS ERROR no timed path -from record_tvalid$" "^PORTS ERROR 1 port buses without a timed path" \
        "!^PORTS DONE"
      rm -rf "$bad_dir/ports_views"
      ;;

    trunk)
      layout=${TRUNK_DEF:-build/flow/6_final.def}
      run_check "trunk in $layout" "$bad_dir/trunk_good.log" pass \
        "python3 flow/checks/check_trunk.py --def $layout"
      make_input trunk "$bad_dir/trunk_input.log" python3 tests/checks/damage_trunk.py \
        "$layout" "$bad_dir/trunk.def" || continue
      run_check "trunk with two nets on lower layers" "$bad_dir/trunk.log" fail \
        "python3 flow/checks/check_trunk.py --def $bad_dir/trunk.def" \
        "^FAIL upper: " "^FAIL vertical: " "^CHECK trunk FAIL: "
      rm -f "$bad_dir/trunk.def"
      ;;

    *)
      echo "Unknown check $check"
      failures=$((failures + 1))
      ;;
  esac
done

if [ $failures -ne 0 ]; then
  echo "Bad-input tests: $failures failed"
  exit 1
fi
echo "Bad-input tests: all passed"
