# tools of the project's own checks (checks/checks.mk): the router reads layouts and times
# the flat unit, the simulator runs the benches of tests/bench from all-X, without timing

# $(call check_router,ENVIRONMENT,SCRIPT,LOG)
check_router = $(1) laypnr -exit $(2) > $(3) 2>&1

# $(call check_sim,FOLDER,TOP,DEFINES,FILES,LOG); the simulator wants absolute paths
check_sim = (cd $(1) && poppy sim -nospecify --threads 4 --top $(2) -I$(abspath $(1)) \
  $(addprefix +define+,$(3)) $(abspath $(4)) > $(abspath $(5)) 2>&1)
