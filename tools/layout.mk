# Layout tool for the flow scripts in flow/, at a pinned thread count.
PNR_THREADS ?= 4
PNR ?= laypnr -threads $(PNR_THREADS) -no_splash -exit

# The stage stamps hold the command without its thread count, since four and
# eight threads gave byte-identical layouts from floorplan to final.
PNR_STAMP = $(subst -threads $(PNR_THREADS) ,,$(PNR))
