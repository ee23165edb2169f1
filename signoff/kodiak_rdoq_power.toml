# the four-lane designs' power goal since release 1.1: power on the sustained workload at the typical corner, SRAM
# analysis power included
[[goal]]
figure = "power_mw"
max = 70
