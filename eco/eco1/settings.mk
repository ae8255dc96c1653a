# Layout settings of functional ECO 1

# Setup repair margin on the flow's extraction: each grade's sign-off target (release 1.2's setup
# less 5 ps, +47.4 and +38.8 ps) less the smallest gap seen between sign-off and the flow's
# extraction (8.6 ps)
ECO_SETUP_MARGIN := $(if $(filter 1250,$(GRADE)),31,39)
