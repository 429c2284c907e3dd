# Tool commands for the project Makefile and flow/flow.mk

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis of one level
# $(call synthesize,TOP,OUT,SDC,BLACKBOXES,RESETS,SOURCES)
synthesize = $(SYNTH) tools/synth.tcl -top $(1) -out $(2) -sdc $(3) \
	$(foreach box,$(4),-blackbox $(box)) $(foreach reset,$(5),-reset $(reset)) \
	-- $(6) 2>&1 | tee $(2)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Equivalence of a layout netlist with the RTL, from the synthesis stages
# $(call prove_equivalence,TOP,NETLIST,STAGES,WORK,CLOCKS,RESETS,SOURCES)
prove_equivalence = tools/eqcheck/prove.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" $(7)

# Placed layout checks for CI
# $(call check_placed,LEVEL,DEF,SDC_FILES)
check_placed = tools/hooks/check_placed.sh $(1) $(2) $(3)

# Own checks that run the simulator or the router's timer
reset_xcheck = tools/hooks/reset_xcheck.sh
scan_shift = tools/hooks/scan_shift.sh
flat_timing = tools/hooks/flat_timing.sh
clock_switch_routed = tools/hooks/clock_switch_routed.sh

# Registers whose next state differs between two netlists of one level
# $(call changed_registers,TOP,RELEASE,PATCHED,WORK,OUT,CLOCKS,LIBERTY...)
CHANGED_REGISTERS_SCRIPT := tools/eqcheck/changed_registers.sh
changed_registers = $(CHANGED_REGISTERS_SCRIPT) $(1) $(2) $(3) $(4) $(5) "$(6)" $(7)

# Equivalence of release 1.2's enable-gated modules with release 1.1
prove_gated = tools/eqcheck/prove_gated.sh

# Release 1.2 top against release 1.1, its changed modules and the partition as boxes
prove_top_wiring = tools/eqcheck/prove_top_wiring.sh
