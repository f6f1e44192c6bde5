# Proof behind the shift-mode hold exception of constraints/shift.sdc: with
# scan_mode = 1 the reset synchronizer's outputs are ~rst_n_in whatever its
# flops hold, so what its first stage captures in shift reaches no register
# and no output. SAT proves ok = 1 in the first step of a sequence whose
# initial state is left free, that is over every input and every state.
#
# RESET_SYNC_RTL names the reset_sync source (default rtl/reset_sync.sv); a
# bad case under tests/cases must make the proof fail.
yosys -import
set source [expr {[info exists ::env(RESET_SYNC_RTL)] ? $::env(RESET_SYNC_RTL) : "rtl/reset_sync.sv"}]
read_slang --top reset_sync_shift_proof rtl/sync_2ff.sv $source scripts/reset_sync_shift_proof.sv
hierarchy -check -top reset_sync_shift_proof
yosys proc
flatten
opt_clean
# Both flops of the synchronizer must be there, or the proof says nothing.
select -assert-count 2 t:\$dff
sat -seq 1 -prove ok 1 -verify -show-inputs
yosys log "SHIFT RESET PROOF PASS: $source bypasses both synchronizer flops when scan_mode = 1"
