# Simulator command of the LMS lockstep bench, from a file list:
# $(call lms_lockstep_sim,FILE_LIST,SEED,CYCLES)
lms_lockstep_sim = poppy sim --threads 1 --timescale 1ns/1ps --top sg2_lms_lockstep_tb -f $(1) --seed $(2) +cycles=$(3)
