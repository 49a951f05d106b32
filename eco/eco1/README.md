# ECO 1 revisions

These are the files of the ECO 1 revisions of release 1.3, `hoorn_tag_eco1`
and `hoorn_tag_narrow_eco1`: their register list, level setups, sign-off
configurations and design file. They are outside the build and CI. They run at
commit `6335b5f`, where they stood under flow/, signoff/ and designs/ beside
ECO 1's make rules and scripts, which have since become the functional ECO
scripts of flow/common/ and the rules of flow/hoorn_tag_eco2/. ECO 2 carries
ECO 1's change (eco/eco1_rtl.patch and eco/eco1_bench.patch) with its own.
