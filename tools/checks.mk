# Simulator of the project's own checks (scan shift and the workload's activity): poppy, which compiles and
# runs a file list at once
check_sim = poppy sim --threads $(CHECK_THREADS) --seed 1
