# Trial of the spare path in the partition: the logic is unchanged.
level = "mceq_carrier"
reason = "net _14333_ (driver _56084_/Y, loads _61393_/A and _61395_/A) runs through the two inverters of its nearest cluster, 01, 0.5 um from the driver, with 182 ps of setup and 120 ps of hold slack to spare on the 1.1 layout"

[[change]]
do = "use_spare"
spare = "spare_01_inv_0"
new_nets = ["eco_14333_inverted"]
pins = { A = "_14333_", Y = "eco_14333_inverted" }

[[change]]
do = "use_spare"
spare = "spare_01_inv_1"
new_nets = ["eco_14333_restored"]
pins = { A = "eco_14333_inverted", Y = "eco_14333_restored" }

[[change]]
do = "disconnect"
pin = "_61393_/A"
net = "_14333_"

[[change]]
do = "connect"
pin = "_61393_/A"
net = "eco_14333_restored"

[[change]]
do = "disconnect"
pin = "_61395_/A"
net = "_14333_"

[[change]]
do = "connect"
pin = "_61395_/A"
net = "eco_14333_restored"
