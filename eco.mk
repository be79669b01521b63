# Metal-only change of the released cpe_stripe layout, proven on the drill level cpe_stripe_eco

ECO_BUILD := build/eco
ECO_PATCH := eco/drill.patch
ECO_RTL := $(ECO_BUILD)/rtl

.PHONY: eco-rtl

# apply the change to a copy of the RTL, which stays as it is in rtl/
eco-rtl:
	@mkdir -p $(ECO_BUILD)
	@key=$$(cat $(ECO_PATCH) rtl/*.sv | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_BUILD)/rtl.stamp ] && [ "$$(cat $(ECO_BUILD)/rtl.stamp)" = "$$key" ]; then \
	  echo "eco-rtl: inputs unchanged"; \
	else \
	  rm -rf $(ECO_RTL) $(ECO_BUILD)/rtl.stamp; mkdir -p $(ECO_RTL); cp rtl/*.sv $(ECO_RTL)/; \
	  patch --quiet --no-backup-if-mismatch -p2 -d $(ECO_RTL) < $(ECO_PATCH) || { echo "eco-rtl: the patch does not apply"; exit 1; }; \
	  echo $$key > $(ECO_BUILD)/rtl.stamp; echo "eco-rtl: patched copy in $(ECO_RTL)"; \
	fi
