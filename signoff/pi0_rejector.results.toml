# The three-lane block's results; another run's folder is given with -D results=FOLDER.
[vars]
results = "build/flow/results/asap7/pi0_rejector/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
