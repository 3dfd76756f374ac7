# SIMULATOR AND TIMER OF THE PROJECT CHECKS
# Netlists run in four states with the kit's cell models and without their
# specify blocks, so every cell switches at once. Flat timing runs in the
# layout tool, which reads the OpenROAD Tcl of the check scripts.
CHECK_SIMULATE_RTL = poppy sim --threads $(THREADS)
CHECK_SIMULATE_NETLIST = poppy sim --threads $(THREADS) -nospecify
CHECK_TIMER = laypnr -threads $(THREADS) -no_splash -exit
