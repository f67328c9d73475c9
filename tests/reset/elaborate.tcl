# ----------------------------------------------------------------------
# elaborate.tcl -- RTL to a four-state generic netlist for Icarus
# ----------------------------------------------------------------------
yosys -import

set build $::env(RESET_BUILD)

# SRAM macros and the clock gate cell stay black boxes bound to their models
read_verilog -sv -lib tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_128x64.sv \
    tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
read_slang --keep-hierarchy --threads 2 --ignore-assertions --top anemone_pmi -f $build/files.f
hierarchy -check -top anemone_pmi

# Memories become flip-flops and multiplexers, because Icarus skips a
# behavioral array write whose enable is X where the gates give X.
memory_collect
memory_map

# A parallel case in Icarus takes its default on an X select, so every
# parallel multiplexer is rebuilt as a tree of ordinary ones.
pmuxtree
bmuxmap
demuxmap
bwmuxmap
opt_clean -purge

# Nothing may start known: no initial value and no enable or reset flop
# that write_verilog would turn into an if statement.
select -assert-none a:init
select -assert-none t:\$*ff* t:\$dff %d t:\$*latch* t:\$sr
select -assert-none t:\$mem* t:\$pmux t:\$bwmux t:\$check t:\$assert t:\$assume
tee -o $build/netlist.stat stat

write_verilog -noattr $build/anemone_pmi_netlist.v
