# DERIVATIVE WITH 256x128 LINE BUFFERS, RELEASE 1.5
# The derivative builds release 1.4's function from RTL with one 256x128
# macro for each line buffer. Its unchanged modules and bench are release
# 1.4's patched copies, made by metal/sources.mk; the modules
# that change stand whole in wide/rtl.
.DEFAULT_GOAL := wide-layout

include wide/sources.mk
include wide/bench.mk
include wide/layout.mk
include wide/checks.mk
include wide/views.mk
