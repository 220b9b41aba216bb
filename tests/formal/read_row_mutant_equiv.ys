# The read-row mutant against the design, both taken from the sign-off mutants check's own
# netlist
#
# Run by tests/formal/read_row_mutant_equiv.sh from its work folder, which holds netlist.v and
# select.v from tests/formal/mutant_netlist.py and the tool's boxes.v.

# Design and mutant
read_verilog -sv -lib boxes.v
read_verilog netlist.v
read_verilog select.v
copy bizerte_vjr gold
copy bizerte_vjr gate
delete bizerte_vjr
chtype -set signoff_select_mutant gate/t:signoff_select
select -assert-count 1 gold/t:signoff_select
select -assert-count 1 gate/t:signoff_select_mutant
hierarchy -check
proc
flatten gold gate
delete t:$scopeinfo

# Registers and macros cut
# Every flip-flop becomes an input (Q) and outputs (D, clock), and every macro and kit cell
# (the clock gates and the credit unit's two low-term gates) an output for each of its input
# pins and an input for each output pin. The check then holds for any state, which covers
# the tool's start from zeros.
select -assert-none gold/t:$*latch* gold/t:$mem* gold/t:$*sr*
expose -evert-dff gold/t:$*ff* gate/t:$*ff*
expose -evert gold/t:*_ASAP7_75t_* gold/t:fakeram* gold/t:fakeregfile* gate/t:*_ASAP7_75t_* gate/t:fakeram* gate/t:fakeregfile*
opt_clean gold gate
select -assert-none gold/t:* gold/t:$* %d gate/t:* gate/t:$* %d %u
select -assert-none gold/t:$*ff* gate/t:$*ff*

# Miter
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
opt -fast
sat -verify -prove trigger 0 -show-outputs miter
