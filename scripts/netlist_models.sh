# Sourced by the gate-level simulations. The caller sets check (the message
# prefix), database, work and threads, and needs openroad and yosys on PATH.

fail() {
  echo "$check: FAIL, $*"
  exit 1
}

run_step() {
  local log=$work/$1.log
  shift
  if ! "$@" >"$log" 2>&1; then
    tail -n 20 "$log"
    fail "$(basename "$1") failed, see $log"
  fi
}

# netlist.v, cells.v and clock_gates.v in $work
netlist_models() {
  local platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
  [ -d "$platform/lib/NLDM" ] || fail "no ASAP7 Liberty under $platform"

  rm -rf "$work/lib"
  mkdir -p "$work/lib"

  # netlist without the physical-only cells
  cat >"$work/write_netlist.tcl" <<EOF
read_db {$database}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} {$work/netlist.v}
EOF
  run_step write_netlist openroad -exit -no_init -threads $threads "$work/write_netlist.tcl"

  # cell models from the slow-corner Liberty of every threshold flavour
  local liberty=() vt file source_file copy
  for vt in L R SL; do
    for file in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
      source_file=$platform/lib/NLDM/asap7sc7p5t_$file
      copy=$work/lib/$(basename "$source_file" .gz)
      [ -f "$source_file" ] || fail "missing $source_file"
      if [[ $source_file == *.gz ]]; then
        zcat "$source_file" >"$copy" || fail "cannot unpack $source_file"
      else
        cp "$source_file" "$copy"
      fi
      liberty+=("read_liberty -ignore_miss_func $copy;")
    done
  done
  run_step cell_models env TMPDIR=/tmp yosys -q -p "${liberty[*]} write_verilog -noattr $work/cells.v"

  # one wrapper per clock gate master
  grep -oE '^ *ICGx[0-9A-Za-z]+_ASAP7_75t_[A-Z]+' "$work/netlist.v" | sort -u | while read -r master; do
    printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n' "$master"
    printf '  integrated_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n\n'
  done >"$work/clock_gates.v"
}
