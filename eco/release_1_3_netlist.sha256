# SHA-256 of the uncompressed release_1_3_netlist.v.gz, written by make eco-kept-netlist-update
09349088d2dd63351be7d64afc432f85b2a3bc9d1b86a518da3e3d091522e9fa  -
