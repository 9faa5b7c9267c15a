#!/bin/sh
# deliberate test bug: a setup uncertainty of a whole period leaves every
# macro path of the slice negative
set -e
sed -i 's/set_clock_uncertainty -setup 30 /set_clock_uncertainty -setup 1000 /' constraints/eca_slice.sdc
grep -q 'set_clock_uncertainty -setup 1000 ' constraints/eca_slice.sdc
