#!/bin/sh
# Bad parasitics for check_flat_timing.tcl, made as links to a sign-off folder with one SPEF edited.
set -e
source_dir=$(cd "${1:?usage: flat_spef_cases.sh SIGNOFF_DIR CASES_DIR}" && pwd)
cases=${2:?usage: flat_spef_cases.sh SIGNOFF_DIR CASES_DIR}

# net_id SPEF NAME: the name-map index of net NAME
net_id() { grep -F " $2" "$1" | NAME="$2" awk '$2 == ENVIRON["NAME"] {print $1; exit}'; }

# drop_net SPEF NAME: the SPEF without the D_NET of NAME
drop_net() {
  id=$(net_id "$1" "$2")
  awk -v id="$id" '$1 == "*D_NET" && $2 == id {skip = 1} !skip {print} skip && $1 == "*END" {skip = 0}' "$1"
}

# scale_res SPEF NAME FACTOR: the SPEF with every resistor of NAME multiplied
scale_res() {
  id=$(net_id "$1" "$2")
  awk -v id="$id" -v factor="$3" '
    $1 == "*D_NET" {net = $2}
    $1 == "*RES" {res = (net == id); print; next}
    $1 == "*END" {res = 0}
    res && NF == 4 {$4 = $4 * factor}
    {print}' "$1"
}

# fresh CASE: a folder of links to the sign-off data
fresh() {
  rm -rf $cases/$1
  for level in hca_top hca_tag_bank hca_bus_if; do
    mkdir -p $cases/$1/$level/layout $cases/$1/$level/parasitics
    ln -s $source_dir/$level/layout/final.v $cases/$1/$level/layout/final.v
    for corner in SS FF; do
      ln -s $source_dir/$level/parasitics/$corner.spef $cases/$1/$level/parasitics/$corner.spef
    done
  done
}

# Inner half of the boundary net evt_miss (bank output to the top) removed
fresh boundary_half
rm $cases/boundary_half/hca_tag_bank/parasitics/SS.spef
drop_net $source_dir/hca_tag_bank/parasitics/SS.spef evt_miss > $cases/boundary_half/hca_tag_bank/parasitics/SS.spef

# Both halves of the evt_miss[0] boundary net removed
fresh boundary_whole
rm $cases/boundary_whole/hca_tag_bank/parasitics/FF.spef $cases/boundary_whole/hca_top/parasitics/FF.spef
drop_net $source_dir/hca_tag_bank/parasitics/FF.spef evt_miss > $cases/boundary_whole/hca_tag_bank/parasitics/FF.spef
drop_net $source_dir/hca_top/parasitics/FF.spef 'evt_miss\[0\]' > $cases/boundary_whole/hca_top/parasitics/FF.spef

# One clk_axi leaf net and one clk leaf net of the top with 1000 times their resistance
fresh late_leaves
rm $cases/late_leaves/hca_top/parasitics/SS.spef
scale_res $source_dir/hca_top/parasitics/SS.spef clknet_3_6_0_clk_axi 1000 > $cases/late_leaves/top.spef
scale_res $cases/late_leaves/top.spef clknet_3_6_0_clock_tap_east_2 1000 > $cases/late_leaves/hca_top/parasitics/SS.spef
rm $cases/late_leaves/top.spef
