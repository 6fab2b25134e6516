#!/bin/sh
# Stand-in for ORFS's synthesis runner
exit 0
