file,source,signoff_run,report_sha256,commit,sha256
hfm_tile.func.sdc,"build/hfm_tile/final.odb, constraints/hfm_tile.func.sdc",build/signoff/hfm_tile,81fece8de2872a573ad1cdcd3b903414a69f59efaefd4cff860912b63ab7fbb7,67b6fe9,995f9c4b7d389322bb01a89a14c6a43ed648d4d946a39529278027d1993c430e
hfm_tile.gds,"build/hfm_tile/final.gds",build/signoff/hfm_tile,81fece8de2872a573ad1cdcd3b903414a69f59efaefd4cff860912b63ab7fbb7,67b6fe9,45875eebe29f7f2f29e045ba645fa7aea5c062c3dadb4122ad31fe8c411bb86f
hfm_tile.lef,"build/hfm_tile/hfm_tile.lef",build/signoff/hfm_tile,81fece8de2872a573ad1cdcd3b903414a69f59efaefd4cff860912b63ab7fbb7,67b6fe9,52aa3cc012309ad8f5bd300cd2eab78fe7cb2cae4e77b380241bd92c468022f5
hfm_tile.shift.sdc,"build/hfm_tile/final.odb, constraints/hfm_tile.shift.sdc",build/signoff/hfm_tile,81fece8de2872a573ad1cdcd3b903414a69f59efaefd4cff860912b63ab7fbb7,67b6fe9,da64130182e7e977288384afd66262f30a6e125f7f8ae43e47dc1844eb4723da
hfm_tile.v,"build/hfm_tile/final.v",build/signoff/hfm_tile,81fece8de2872a573ad1cdcd3b903414a69f59efaefd4cff860912b63ab7fbb7,67b6fe9,3d682a2a433b1ad83ea41b94a0254e1044ab5c86eb771b9b3af57225eddc3df3
hfm_tile_FF.lib,"build/hfm_tile/hfm_tile_FF.lib",build/signoff/hfm_tile,81fece8de2872a573ad1cdcd3b903414a69f59efaefd4cff860912b63ab7fbb7,67b6fe9,2cb136266ba2de07185f9494e4324f54d06c35bdef2cb60340e16f69aeb3d50b
hfm_tile_FF.spef,"build/signoff/hfm_tile/parasitics/FF.spef",build/signoff/hfm_tile,81fece8de2872a573ad1cdcd3b903414a69f59efaefd4cff860912b63ab7fbb7,67b6fe9,dd8d67f8dc1d3968611aab350eb286b9b8edf969a86934487403662a89a0a63b
hfm_tile_SS.lib,"build/hfm_tile/hfm_tile_SS.lib",build/signoff/hfm_tile,81fece8de2872a573ad1cdcd3b903414a69f59efaefd4cff860912b63ab7fbb7,67b6fe9,a016a98ab11486252ce0386d3a531301ca1a8636f9212fa77e91dff164812a88
hfm_tile_SS.spef,"build/signoff/hfm_tile/parasitics/SS.spef",build/signoff/hfm_tile,81fece8de2872a573ad1cdcd3b903414a69f59efaefd4cff860912b63ab7fbb7,67b6fe9,dd8d67f8dc1d3968611aab350eb286b9b8edf969a86934487403662a89a0a63b
hfm_tile_TT.lib,"build/hfm_tile/hfm_tile_TT.lib",build/signoff/hfm_tile,81fece8de2872a573ad1cdcd3b903414a69f59efaefd4cff860912b63ab7fbb7,67b6fe9,077c82deb19609213d84183ad316f44acb3f292a7b166a799373e7051505edf9
hfm_tile_TT.spef,"build/signoff/hfm_tile/parasitics/TT.spef",build/signoff/hfm_tile,81fece8de2872a573ad1cdcd3b903414a69f59efaefd4cff860912b63ab7fbb7,67b6fe9,dd8d67f8dc1d3968611aab350eb286b9b8edf969a86934487403662a89a0a63b
hfm_tile_pins.csv,"build/hfm_tile/final.odb",build/signoff/hfm_tile,81fece8de2872a573ad1cdcd3b903414a69f59efaefd4cff860912b63ab7fbb7,67b6fe9,8afe848280afa24cb9c1243ea9708352319190603d2b6c896fb18764b5205b10
hfm_top.func.sdc,"build/hfm_top/final.odb, constraints/hfm_top.func.sdc",build/signoff/hfm_top,158bb8575ea3fdfd1f2355e0e50448a479416d8352251a87812483f95e099709,67b6fe9,e2b570f023c1cf56f8a8633cec39a475fd36e0cb890ddb997c481b89e966fbd1
hfm_top.gds,"build/hfm_top/final.gds",build/signoff/hfm_top,158bb8575ea3fdfd1f2355e0e50448a479416d8352251a87812483f95e099709,67b6fe9,4ac23193e6c4108d4a0c81b6dbc32660d5a169e1db2a3f12542f38e4f63e22d9
hfm_top.lef,"build/hfm_top/final.odb, signoff/hfm_top.toml bumps",build/signoff/hfm_top,158bb8575ea3fdfd1f2355e0e50448a479416d8352251a87812483f95e099709,67b6fe9,452aea435d8986976aa7610888b8d5b0e0389e494324a073c2489ca6ee5cdc9f
hfm_top.shift.sdc,"build/hfm_top/final.odb, constraints/hfm_top.shift.sdc",build/signoff/hfm_top,158bb8575ea3fdfd1f2355e0e50448a479416d8352251a87812483f95e099709,67b6fe9,ab2139b3b34a7e41702e63b895bfe1e987fa576b20c095d74dc05160d3fa5d99
hfm_top.v,"build/hfm_top/final.v",build/signoff/hfm_top,158bb8575ea3fdfd1f2355e0e50448a479416d8352251a87812483f95e099709,67b6fe9,50df075bb403e7e29d432bfd26a2321616efa0278ff3011547416b9a11b30d78
hfm_top_FF.lib,"build/hfm_top/final.odb, final.spef",build/signoff/hfm_top,158bb8575ea3fdfd1f2355e0e50448a479416d8352251a87812483f95e099709,67b6fe9,5a08b1a88a991afcf3b061610400921576412a55ecca227dc47b6090a664bef4
hfm_top_FF.spef,"build/signoff/hfm_top/parasitics/FF.spef",build/signoff/hfm_top,158bb8575ea3fdfd1f2355e0e50448a479416d8352251a87812483f95e099709,67b6fe9,05a0bb1701263a7a83a4b214ef85e99c437073b60273aaa0c4213436f7532752
hfm_top_SS.lib,"build/hfm_top/final.odb, final.spef",build/signoff/hfm_top,158bb8575ea3fdfd1f2355e0e50448a479416d8352251a87812483f95e099709,67b6fe9,5b31b0c8b2e136fa08f5534f3d9642d6522e62343c369637033891b3f574a498
hfm_top_SS.spef,"build/signoff/hfm_top/parasitics/SS.spef",build/signoff/hfm_top,158bb8575ea3fdfd1f2355e0e50448a479416d8352251a87812483f95e099709,67b6fe9,05a0bb1701263a7a83a4b214ef85e99c437073b60273aaa0c4213436f7532752
hfm_top_TT.lib,"build/hfm_top/final.odb, final.spef",build/signoff/hfm_top,158bb8575ea3fdfd1f2355e0e50448a479416d8352251a87812483f95e099709,67b6fe9,48bdac89f4e8c36f3a4d9fad81d8fcd92e8aca36d164998c4403ff04d383f2b3
hfm_top_TT.spef,"build/signoff/hfm_top/parasitics/TT.spef",build/signoff/hfm_top,158bb8575ea3fdfd1f2355e0e50448a479416d8352251a87812483f95e099709,67b6fe9,05a0bb1701263a7a83a4b214ef85e99c437073b60273aaa0c4213436f7532752
hfm_top_pins.csv,"build/hfm_top/final.odb",build/signoff/hfm_top,158bb8575ea3fdfd1f2355e0e50448a479416d8352251a87812483f95e099709,67b6fe9,a5c2d123c04a40cc3561c8368b6fc1850357a171649e307093e0159584d26a37
register_file.rpt,"build/hfm_tile/final.odb, both levels' SS SPEF",build/signoff/hfm_tile build/signoff/hfm_top,81fece8de2872a573ad1cdcd3b903414a69f59efaefd4cff860912b63ab7fbb7 158bb8575ea3fdfd1f2355e0e50448a479416d8352251a87812483f95e099709,67b6fe9,6426f577623bbbbec850cfe45c108c693a385ece2d4bc77d430f426cb6e9000f
