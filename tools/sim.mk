# Simulator commands for the unit and top-level benches

SIM ?= poppy

# $(call sim_run,FILELIST,TOP,SEED): compile and run one bench
sim_run  = $(SIM) sim -f $(1) --timescale 1ns/1ps -nospecify --threads 1 --build-threads 2 --top $(2) --seed $(3)

# $(call sim_elab,FILELIST,TOP): elaborate only
sim_elab = $(SIM) elab -f $(1) --timescale 1ns/1ps --top $(2)

# $(call sim_activity,FILELIST,TOP,SAIF,SCOPE): run a gate-level bench from X and write the activity of
# one instance's nets
sim_activity = $(SIM) sim -f $(1) --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
               --top $(2) --seed 1 --activity $(3) --activity-scope $(4)
SIM_THREADS ?= 4
