# Trial of the spare path in the partition: the logic is unchanged.
level = "mceq_carrier"
reason = "the output of register u_canceller/y_stage6[89] runs through the two inverters of the cluster nearest the register, and every load of that net moves behind them. On the 1.1 layout this was cluster 05, 0.7 um away, with 806 ps of setup and 22 ps of hold slack to spare at the register's pin."

[[change]]
do = "use_spare"
spare = "inv_0"
near = "u_canceller/y_stage6[89]"
new_nets = ["eco_y_stage6_89_inverted"]
pins = { A = "u_canceller/y_stage6[89]/QN", Y = "eco_y_stage6_89_inverted" }

[[change]]
do = "use_spare"
spare = "inv_1"
near = "u_canceller/y_stage6[89]"
new_nets = ["eco_y_stage6_89_restored"]
pins = { A = "eco_y_stage6_89_inverted", Y = "eco_y_stage6_89_restored" }

[[change]]
do = "move_loads"
net = "u_canceller/y_stage6[89]/QN"
to = "eco_y_stage6_89_restored"
loads = "all"
