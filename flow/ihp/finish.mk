# Finishing
ifeq ($(FLOW_VARIANT),stock)
export USE_FILL = 1
else
export USE_FILL = 0
endif
