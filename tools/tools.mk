THREADS ?= 8

# COMMANDS
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit

# Hold repair pads no end that already meets its margin (laypnr's own option), since each stage's
# margin is derived from what the later stages move. The flow passes it to repair_timing -hold.
HOLD_REPAIR_OPTIONS = -hold_missed_only
SYNTH = gatesyn
SIM = poppy sim
EQUIV = eqcheck

# STEPS
# $(call SYNTHESIZE,folder,constraints,sources)
SYNTHESIZE = $(SYNTH) --run-record $(1)/run.json tools/synth.tcl $(1) $(THREADS) $(2) $(3) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }; $(call CHECK_LOG,$(1)/synth.log)

# $(call PROVE,netlist,stages,folder,sources)
PROVE = SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" tools/equiv.sh $(1) $(2) $(3) $(THREADS) $(4)

# $(call SIMULATE,top,sources)
SIMULATE = $(SIM) --threads 1 --build-threads $(THREADS) --top $(1) $(2)

# $(call SIMULATE_NETLIST,top,file list)
# Netlists run on the kit's cell models without their timing, in four states from X.
SIMULATE_NETLIST = $(SIM) --threads 1 --build-threads $(THREADS) -nospecify --timescale 1ns/1ps --top $(1) -f $(2)

# $(call CHECK_LOG,logs)
CHECK_LOG = tools/check_log $(1)
