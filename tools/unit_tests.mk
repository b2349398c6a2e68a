# Simulator command of the unit tests, from a test's top and file list:
# $(call unit_test_sim,TOP,FILE_LIST)
unit_test_sim = poppy sim --threads 1 --timescale 1ns/1ps --top $(1) -f $(2) --seed 1
