# OWN CHECKS
# Simulator and timer command lines for the project's own sign-off checks in
# mk/own.mk, at a pinned thread count.
OWN_THREADS := 4

# $(call own_simulate,TOP,DEFINES,INCLUDE_DIRS,FILE_LISTS,FILES,LOG) runs a
# testbench in four states. The simulator exits 1 on $error or a failed
# assertion. Files without a timescale take 1 ps.
own_simulate = $(POPPY) sim --threads $(OWN_THREADS) --timescale 1ps/1ps \
  $(addprefix -D,$(2)) $(addprefix -I ,$(3)) $(addprefix -f ,$(4)) $(5) --top $(1) > $(6) 2>&1

# The same for netlists, with specify blocks off.
own_simulate_netlist = $(POPPY) sim --threads $(OWN_THREADS) --timescale 1ps/1ps -nospecify \
  $(addprefix -D,$(2)) $(addprefix -I ,$(3)) $(addprefix -f ,$(4)) $(5) --top $(1) > $(6) 2>&1

# Flat timing runs OpenROAD's Tcl in the layout tool, which timed both
# placed levels flat in about five seconds.
OWN_TIMER = laypnr -threads $(OWN_THREADS) -no_splash -exit

# The same for a netlist run of the top bench with a seed of its own, and
# with every module of TOPS as a root.
own_simulate_netlist_seeded = $(POPPY) sim --threads $(OWN_THREADS) --timescale 1ps/1ps -nospecify --seed $(2) \
  $(3) $(addprefix --top ,$(1)) > $(4) 2>&1
