# Simulator commands for the unit and top-level benches

SIM ?= poppy

# $(call sim_run,FILELIST,TOP,SEED): compile and run one bench
sim_run  = $(SIM) sim -f $(1) --timescale 1ns/1ps -nospecify --threads 1 --build-threads 2 --top $(2) --seed $(3)

# $(call sim_elab,FILELIST,TOP): elaborate only
sim_elab = $(SIM) elab -f $(1) --timescale 1ns/1ps --top $(2)
