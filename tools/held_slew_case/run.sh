#!/bin/bash
# a tie-held input on a port's hold path: flat timing in the three timers, and the router's timing
# model (with and without sign-off's early slews assigned) timed in sta. runs in a copy in $1
set -e
source_dir=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$1"
cp "$source_dir"/*.v "$source_dir"/*.sdc "$source_dir"/*.tcl "$1"/
cd "$1"
kit=$FLOW_HOME/platforms/ihp-sg13g2
export LEFS="$kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef"

timer() {
  case $1 in
    sta) echo "sta -no_splash -exit" ;;
    openroad) echo "openroad -no_splash -no_init -exit" ;;
    laypnr) echo "laypnr -exit -no_init" ;;
  esac
}

for corner in slow_1p08V_125C fast_1p32V_m40C; do
  export LIB=$kit/lib/sg13g2_stdcell_$corner.lib
  echo "== $corner"
  for netlist in tiny.v tiny_port.v; do
    for tool in sta openroad laypnr; do
      result=$(NETLIST=$netlist $(timer $tool) flat.tcl 2>&1 | grep "slew u_join\|hold slack" | tr '\n' ' ')
      printf '%-12s %-9s flat   %s\n' $netlist $tool "$result"
    done
  done
  for tool in sta laypnr; do
    result=$(NETLIST=tiny_port.v EXTRA_SDC=case_port.sdc $(timer $tool) flat.tcl 2>&1 | grep "slew u_join\|hold slack" | tr '\n' ' ')
    printf '%-12s %-9s flat   %s (b_in held by case analysis)\n' tiny_port.v $tool "$result"
  done

  NETLIST=tiny.v MODEL=model_$corner.lib laypnr -exit -no_init model.tcl > model_$corner.log 2>&1
  printf '%-12s %-9s model  %s\n' tiny.v laypnr "$(MODEL=model_$corner.lib sta -no_splash -exit model_check.tcl 2>&1 | grep 'hold slack')"
  NETLIST=tiny.v MODEL=model_openroad_$corner.lib openroad -no_splash -no_init -exit model.tcl > model_openroad_$corner.log 2>&1
  printf '%-12s %-9s model  %s\n' tiny.v openroad "$(MODEL=model_openroad_$corner.lib sta -no_splash -exit model_check.tcl 2>&1 | grep 'hold slack')"

  set -- $(NETLIST=tiny.v sta -no_splash -exit flat.tcl 2>&1 | awk '/slew u_join/ { print $5, $7 }')
  printf 'set_assigned_transition -min -fall %s [get_pins u_join/Y]\nset_assigned_transition -min -rise %s [get_pins u_join/Y]\n' $1 $2 > assigned_$corner.sdc
  NETLIST=tiny.v EXTRA_SDC=assigned_$corner.sdc MODEL=model_assigned_$corner.lib laypnr -exit -no_init model.tcl > model_assigned_$corner.log 2>&1
  printf '%-12s %-9s model  %s (sign-off early slews at u_join/Y assigned)\n' tiny.v laypnr \
    "$(MODEL=model_assigned_$corner.lib sta -no_splash -exit model_check.tcl 2>&1 | grep 'hold slack')"
done
