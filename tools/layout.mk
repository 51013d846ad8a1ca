# Layout tool for the flow scripts in flow/, at a pinned thread count.
PNR_THREADS ?= 4
PNR ?= laypnr -threads $(PNR_THREADS) -no_splash -exit
