#!/bin/sh
# Checks in a synthesized netlist that the completion front and each of the
# four slices hold their own nine-bit read-address register, rather than one
# merged copy. Fails on a missing netlist or a missing bit.
netlist=${1:?usage: check_copies.sh NETLIST}
if [ ! -s "$netlist" ]; then
  echo "no netlist at $netlist"
  exit 1
fi
missing=0
for unit in u_cpl_in u_slice0 u_slice1 u_slice2 u_slice3; do
  bits=$(grep -c "^ *sg13g2_[a-z0-9_]* \\\\$unit\\.r_addr\\[[0-8]\\]\\\$" "$netlist")
  echo "$unit.r_addr: $bits of 9 register bits"
  if [ "$bits" -ne 9 ]; then
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo "read-address copies: a copy is missing or merged"
  exit 1
fi
echo "read-address copies: all five present, 9 bits each"
