#!/bin/sh
# Copies the flow settings into $1 with the core pins run past revision B's mark and partition signals on M7.
set -e
mkdir -p "$1/flow/scripts" "$1/rtl"
cp flow/*.cfg flow/top_pins.tcl "$1/flow/"
cp flow/scripts/route.tcl "$1/flow/scripts/"
cp rtl/hca_tag_bank.sv rtl/hca_bus_if.sv "$1/rtl/"
sed -i 's/patterns {core0_\*/patterns {core0_*/; s/start 18.0  end 286.0 /start 18.0  end 390.0 /' "$1/flow/top_pins.tcl"
sed -i 's/set_routing_layers -signal M2-M6/set_routing_layers -signal M2-M7/' "$1/flow/scripts/route.tcl"
