r10: stage keys
===============

Every checkout lays its files down with new dates, so the flow used to rebuild
from synthesis in each new checkout. From commit 5bb1221 each stage output
depends on a key in ``build/flow/keys/`` instead of on the dates of its
scripts. The key lists the content hashes of the stage's files and of the
previous key, with ``NUM_CORES``, ``FLOW_HOME``, ``PDK_ROOT`` and the tool
versions, and ``flow/stage_key.sh`` rewrites it only when that list changes.

Both cases below were run at commit fcc7748 with ``make -n`` and ``make -q``
only. No stage ran. The build folder held a copy of the main checkout's
databases, which are r09's except the route database of a later trial, and
that one is newer than r09's final database. Because the copied databases
predate their keys, the keys were written once with ``make -n`` and the
databases were then touched in stage order.

A fresh clone whose ``build/`` holds the finished stages rebuilds nothing. The
14 lines of ``make -n`` are the key checks, none of which changed a key::

    $ git clone <repository> clone && cd clone && git checkout fcc7748 && ln -s <build> build
    $ test flow/route.tcl -nt build/flow/5_route.odb && echo newer
    newer
    $ make -q route final; echo "exit $?"
    exit 0
    $ make -n route final | grep -vc '^flow/stage_key.sh'
    0
    $ make -n signoff early-ci ci-place check-place | grep -c 'flow: \|ORFS\|klayout -zz'
    0

One changed byte in ``flow/route.tcl``, in a second clone with a hard-linked
copy of the build folder, rebuilds the route and everything after it, and
nothing before::

    $ sed -i '1s/^# R/# r/' flow/route.tcl
    $ make -q route final; echo "exit $?"
    key: 5_route.odb changed (flow/route.tcl)
    exit 1
    $ make -n route final | grep '^key:\|echo "flow\|picture.tcl\|^mv '
    echo "flow: route"
    key: 6_final.odb changed (build/flow/keys/5_route.odb.key)
    echo "flow: final"
    key: 6_final.spef changed (build/flow/keys/6_final.odb.key)
    echo "flow: extract 6_final"
    key: final.png changed (build/flow/keys/6_final.odb.key)
    openroad -exit -no_init -threads 8 flow/picture.tcl
    key: 6_final.gds changed (build/flow/keys/6_final.odb.key)
    mv build/flow/6_final_stream.gds build/flow/6_final.gds
    $ make -q build/flow/4_1_balance.odb build/flow/reports/scan_chains.txt; echo "exit $?"
    exit 0

The first attempt at this case stopped with ``Error 1`` at the route key,
because ``diff`` exits 1 when the lists differ and ``flow/stage_key.sh`` ran under
``pipefail``. Commit fcc7748 fixed that.

Only synthesis, floorplan and power grid really ran through their keys, in a
separate build folder for the fixed outline (commit 920c21b). Running
``make utilization`` there without ``NUM_CORES=4`` printed ``key: 1_synth.odb
changed (NUM_CORES=8)`` and rebuilt synthesis and floorplan, as it should. No
later stage ran, and a change inside ``$FLOW_HOME`` or ``$PDK_ROOT`` was not
tried, which the keys see only through the paths and tool versions. Reverting an edit writes the old key again with a new
date, so the stage is rebuilt once more. A build folder made before 5bb1221
rebuilds from synthesis once, unless its databases are known to match the
checkout and are touched in stage order after ``make -n`` has written the
keys.
