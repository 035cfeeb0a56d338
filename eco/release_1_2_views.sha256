# views of release 1.2 from run release_1_2, written by scripts/gds_digest.py (the GDS, dates zeroed) and sha256sum
35307eb296d0a855d7265bfa94d8a3724b000e646efb92b58bf8a3352dfe9d6b  sector_logic.gds
a95e0ce72d09c62e1bcddcdb74a741febb6b1a3a0276371c584d7efba13ce215  sector_logic.lef
c2663b377fa4bc784fd9ac492b3f4780ae6ea3d2fd4a1f2b95575bae40b81465  sector_logic.v
4ee9be3221c09a4a239a39a07f068e8c21ec0c082b26192a7fc8d48782ae340e  sector_logic_pwr.v
92cc2db361b20ba79a348cd8cf6e355d3067107b7e93b48adfb71d54f74c852d  sector_logic_max.spef
f7a5cd4367e9fdad3c59f79b241ac80bc36078f4803e8d9ad0c4ecb02752509b  sector_logic_nom.spef
73b908d09f0f4527f072c2e933be4feba6e7f4b598e183140831abc7fc82142f  sector_logic_min.spef
f254a342355d9d6a5abcfb74bddc0c2c2ed964be24fba7ae11e9ebca43d52908  sector_logic_ss_100C_1v60.lib
95d357c2684a583739deac0caeeb4cfe7735431cf17b9edb293d780ad1a343ae  sector_logic_tt_025C_1v80.lib
eb5d46f1c913356a32d60bd82c8435dfa3c8a2dbabfdcfaa61e3281a8b064f72  sector_logic_ff_n40C_1v95.lib
