# Layout tool commands

PNR ?= $(or $(LAYPNR),laypnr)
PNR_THREADS ?= 8
PNR_FLAGS ?= -exit -no_init -threads $(PNR_THREADS)
