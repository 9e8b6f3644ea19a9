# Murphi models of the grid SRAM controller, outside CI

.PHONY: model
model:
	$(MAKE) -C formal model
