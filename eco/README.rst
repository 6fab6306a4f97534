ECO stages of earlier releases
==============================

The ECO stages below were built on the routed databases of the release
they change. Later releases were laid out again from the RTL and no longer
need them, so they are kept here as they stood, outside the build and CI.
Each runs only from a checkout of its own commit, at the paths given under
its folder.

==================  ============  =========================================
folder              runs at       change
==================  ============  =========================================
``release-1.1``     98d9543       ERR_COUNT, on the routed node of 1.0.1
``release-2.0.1``   01fb021       ``err_lost`` and ID revision 0x03, in
                                  metal, on the routed node of 2.0
==================  ============  =========================================
