9876f8126d8350db473d3943c3d7f1b90706c9382393b607a16a6dbe61d13be6  build/sru_r15/orfs/results/asap7/sru/base/6_final.def
