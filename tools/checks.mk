# ----------------------------------------------------------------------------
# checks.mk
# Log check of the flow tools
# ----------------------------------------------------------------------------

# Every warning or error line of the logs $(1) must match a pattern of
# tools/accepted_warnings.txt, so that a line the tools could not read or a
# value they guessed stops the check. $(2) is a scratch file.
define check_logs
	sed -e '/^#/d' -e '/^[[:space:]]*$$/d' tools/accepted_warnings.txt > $(2)
	test -s $(2)
	if grep -h -E '\[(WARNING|ERROR) |^Error' $(1) | grep -v -E -f $(2); then \
	    echo "warnings above are not accepted by tools/accepted_warnings.txt"; exit 1; \
	fi
endef
