include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include tools/checks_tools.mk
include checks/checks.mk
include ci.mk
