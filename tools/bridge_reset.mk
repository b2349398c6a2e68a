# Simulator command of the bridge's ring reset test, from a file list:
# $(call bridge_reset_sim,FILE_LIST)
bridge_reset_sim = poppy sim --threads 1 --timescale 1ns/1ps --top bridge_ring_reset_tb -f $(1) --seed 1
