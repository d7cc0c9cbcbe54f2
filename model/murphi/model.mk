# ==================================================================
# model.mk : make target for the Murphi protocol models
# ==================================================================

.PHONY: model model-faults

model:
	model/murphi/run.sh

model-faults:
	model/murphi/run.sh faults
