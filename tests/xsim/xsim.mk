# Four-state reset simulation

.PHONY: xprop

xprop:
	scripts/xprop_sim.sh
