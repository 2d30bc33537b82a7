# Murphi models of the register port bridge and one bank pipeline (rumur)

.PHONY: model model-depth3

model:
	bash model/murphi/run.sh bridge bank

model-depth3:
	bash model/murphi/run.sh bank-depth3
