# Content stamps of the build stages

# A stage depends on the output of the stage before it and on the stamp of its
# own input files, which holds their hashes. The stamp is rewritten only when
# the hashes change, so that a new checkout, whose files all have new dates,
# redoes nothing while the build folder is kept. Each stage sets NAME.inputs
# and depends on STAMPS/NAME.stamp.
STAMPS = $(RTXQ_BUILD)/stamps

.PHONY: FORCE
FORCE:

# Refresh a stamp on every run. The + runs it under make -n as well, so that
# a dry run shows what a real run would redo.
%.stamp: FORCE
	+@flow/stamp.sh $@ $($(notdir $*).inputs)
