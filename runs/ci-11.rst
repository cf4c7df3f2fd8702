==============================================
Run ci-11: CI after the correction of the wait
==============================================

Commit ``e41dc5e`` changed the README's list of open items, review row B.28
and one comment of the testbench, so that they state the wait bound as
*Specification* 7.1 and 15 give it: bounded in fetches but not in cycles
for a request that waits on a fetch or holds a way, in neither for a
request that holds nothing. No RTL, test, constraint or layout file
changed.

Before the commit, ``signoff run --only design,bench`` on the working build
passed (design 14 of 14, bench 19 of 19, 327 s for the bench, 8 cores).

Run ci-11 was ``.ci/run`` on a clean clone of ``e41dc5e`` with an empty
HOME. ``make ci`` ended with exit status 0 after 1,687 s. Lock was N/A,
as in every clean clone outside the project folder. Design, bench,
coverage and mutants passed; the unit testbench passed; the layout flow
ran to its final stage at 8 threads and the routed netlist was equivalent
to the RTL; the early sign-off run on the placed design passed placement,
constrained, exceptions and sdc; the floorplan check passed; ``make
bound`` gave BOUND PASS. No whole sign-off run was made: the sign-off
figures of the README remain those of release 2.2 (``0e563a9``, run
release-13).
