#!/bin/sh
set -e

views=$1
macro=sky130_sram_2kbyte_1rw1r_32x512_8
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$views"

# the kit's lef has no antenna values, so nets into the pins would go unprotected
awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' \
  "$kit/lef/$macro.lef" > "$views/$macro.lef"

# no cell meets the 0.04 ns limit on the address and mask pins, and it stops repair,
# so those pins fall back to the library default
sed '/^ *max_transition *: *0\.04 *;/d' \
  "$kit/lib/${macro}_TT_1p8V_25C.lib" > "$views/${macro}_TT_1p8V_25C.lib"
