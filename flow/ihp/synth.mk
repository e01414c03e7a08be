# Synthesis
export SYNTH_HDL_FRONTEND = slang

# The stock delay script gives slower logic on this kit than the area script.
export ABC_AREA = 1
