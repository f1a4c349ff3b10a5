fail() {
  echo "$(basename "$0"): $*" >&2
  exit 1
}

# The command lines of the tools are kept in tools/flow.mk. The environment's value, as make passes it, wins.
tool_variable() {
  local name=$1
  local value=${!name:-}
  if [[ -z $value ]]; then
    value=$(make -s --no-print-directory -f tools/flow.mk THREADS="${THREADS:-4}" --eval "print-variable: ; @echo \$($name)" print-variable)
  fi
  [[ -n $value ]] || fail "tools/flow.mk gives no $name"
  echo "$value"
}

need_file() {
  local file
  for file in "$@"; do
    [[ -s $file ]] || fail "missing $file"
  done
}

design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# inputs of a flat session across the top and its quads, at one corner
flat_environment() {
  local corner=$1
  local build=${BUILD:-build}
  local platform=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/sky130hd}
  local kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
  local cell_lib sram lef lib
  case $corner in
    slow) cell_lib=${SLOW_LIB:-$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib} ;;
    fast) cell_lib=${FAST_LIB:-$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib} ;;
    *) fail "unknown corner $corner" ;;
  esac
  export CORNER=$corner FLOW_BUILD=${FLOW_BUILD:-$build}
  export TECH_LEF=${TECH_LEF:-$platform/lef/sky130_fd_sc_hd.tlef}
  export CELL_LEF=${CELL_LEF:-$platform/lef/sky130_fd_sc_hd_merged.lef}
  # the final netlists and extracted parasitics that the sign-off run of each level wrote
  local signoff=${SIGNOFF_OUT:-$build/signoff} extraction
  case $corner in
    slow) extraction=ss_100C_1v60 ;;
    fast) extraction=ff_n40C_1v95 ;;
  esac
  export TOP_NETLIST=$signoff/zrf_top/layout/final.v QUAD_NETLIST=$signoff/zrf_quad/layout/final.v
  export TOP_SPEF=$signoff/zrf_top/parasitics/$extraction.spef QUAD_SPEF=$signoff/zrf_quad/parasitics/$extraction.spef
  MACRO_LEFS=
  LIBERTY=$cell_lib
  for sram in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    lef=$kit/sky130_sram_macros/lef/$sram.lef
    lib=$build/zrf_top/views/${sram}_TT_1p8V_25C.lib
    [[ -s $lib ]] || lib=$kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
    MACRO_LEFS="$MACRO_LEFS $lef"
    LIBERTY="$LIBERTY $lib"
  done
  export MACRO_LEFS LIBERTY
  need_file "$TECH_LEF" "$CELL_LEF" "$TOP_NETLIST" "$QUAD_NETLIST" "$TOP_SPEF" "$QUAD_SPEF" $MACRO_LEFS $LIBERTY
}
