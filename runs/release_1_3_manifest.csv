file,source,signoff_run,report_sha256,commit,sha256
hfm_tile.func.sdc,"build/hfm_tile/final.odb, constraints/hfm_tile.func.sdc",build/signoff/hfm_tile,a6ef9d6157973137bf2e261337ecb8645026a27a5961b765059007d9bf7af3a2,4a71d55,848dc683406afa846587166805395b9f93a6d0c55ab6a190c8a8e844426cf1c9
hfm_tile.gds,"build/hfm_tile/final.gds",build/signoff/hfm_tile,a6ef9d6157973137bf2e261337ecb8645026a27a5961b765059007d9bf7af3a2,4a71d55,bb661a81323cbddb05423311ea8690ddaf00d9e2ea7a8ffcc555fa26ba672d62
hfm_tile.lef,"build/hfm_tile/hfm_tile.lef",build/signoff/hfm_tile,a6ef9d6157973137bf2e261337ecb8645026a27a5961b765059007d9bf7af3a2,4a71d55,52aa3cc012309ad8f5bd300cd2eab78fe7cb2cae4e77b380241bd92c468022f5
hfm_tile.shift.sdc,"build/hfm_tile/final.odb, constraints/hfm_tile.shift.sdc",build/signoff/hfm_tile,a6ef9d6157973137bf2e261337ecb8645026a27a5961b765059007d9bf7af3a2,4a71d55,812519d08ef4cd01908542613ab89f205fe1b0f8e40cb7b96093592e1e40673b
hfm_tile.v,"build/hfm_tile/final.v",build/signoff/hfm_tile,a6ef9d6157973137bf2e261337ecb8645026a27a5961b765059007d9bf7af3a2,4a71d55,293b006cb41e260e821f993e076aa74cafeb64e101de23fa9965080b1226ff13
hfm_tile_FF.lib,"build/hfm_tile/hfm_tile_FF.lib",build/signoff/hfm_tile,a6ef9d6157973137bf2e261337ecb8645026a27a5961b765059007d9bf7af3a2,4a71d55,a9ce215b03f694dbcc15bd2967d462452cf8b223575714b9e12e4f9b86ee9b0d
hfm_tile_SS.lib,"build/hfm_tile/hfm_tile_SS.lib",build/signoff/hfm_tile,a6ef9d6157973137bf2e261337ecb8645026a27a5961b765059007d9bf7af3a2,4a71d55,8be2d2894c40a72a77555fe6c973adbd54438ad969a4ad62b1c4c6a38afa6198
hfm_tile_TT.lib,"build/hfm_tile/hfm_tile_TT.lib",build/signoff/hfm_tile,a6ef9d6157973137bf2e261337ecb8645026a27a5961b765059007d9bf7af3a2,4a71d55,7f0442bfeb14d467877a8fcbe57eb1527a362d1a8de628676de10e8e86c1379f
hfm_tile_all_corners.spef,"build/signoff/hfm_tile/parasitics/SS.spef, equal to TT.spef and FF.spef",build/signoff/hfm_tile,a6ef9d6157973137bf2e261337ecb8645026a27a5961b765059007d9bf7af3a2,4a71d55,4c6e5ce90e13125ba990ad76f8d19c38c8495fd1a7330f6998cfc697e7ec86bc
hfm_tile_pins.csv,"build/hfm_tile/final.odb",build/signoff/hfm_tile,a6ef9d6157973137bf2e261337ecb8645026a27a5961b765059007d9bf7af3a2,4a71d55,8afe848280afa24cb9c1243ea9708352319190603d2b6c896fb18764b5205b10
hfm_top.func.sdc,"build/hfm_top/final.odb, constraints/hfm_top.func.sdc",build/signoff/hfm_top,77658b50d5cad8dea97c5f4addaa8ff2e2a340858a93a88fdc5544a3116c6e78,4a71d55,7a8fb3e19c984eaa8402c5014fcc8ae60b91dd79d75df11b2dfa22cb6b794836
hfm_top.gds,"build/hfm_top/final.gds",build/signoff/hfm_top,77658b50d5cad8dea97c5f4addaa8ff2e2a340858a93a88fdc5544a3116c6e78,4a71d55,a8aad85bcb0fe296a4d158021c20892ba77419b2a9837cf28d2b76252de5d71a
hfm_top.lef,"build/hfm_top/final.odb, signoff/hfm_top.toml bumps",build/signoff/hfm_top,77658b50d5cad8dea97c5f4addaa8ff2e2a340858a93a88fdc5544a3116c6e78,4a71d55,452aea435d8986976aa7610888b8d5b0e0389e494324a073c2489ca6ee5cdc9f
hfm_top.shift.sdc,"build/hfm_top/final.odb, constraints/hfm_top.shift.sdc",build/signoff/hfm_top,77658b50d5cad8dea97c5f4addaa8ff2e2a340858a93a88fdc5544a3116c6e78,4a71d55,971ebf172562486fd84b3a8ad7d3b532621626b1dc574bb1c1bbe18e266bba70
hfm_top.v,"build/hfm_top/final.v",build/signoff/hfm_top,77658b50d5cad8dea97c5f4addaa8ff2e2a340858a93a88fdc5544a3116c6e78,4a71d55,d334e417b7e1fcf040205a4b2d54664d1d7ee987ffa6c3f748f11cd26ba00893
hfm_top_FF.lib,"build/hfm_top/final.odb, final.spef",build/signoff/hfm_top,77658b50d5cad8dea97c5f4addaa8ff2e2a340858a93a88fdc5544a3116c6e78,4a71d55,0bd7acd1d54337fb83d583f24c20974bad83004f6ce126e8a4e68ef9782461b2
hfm_top_SS.lib,"build/hfm_top/final.odb, final.spef",build/signoff/hfm_top,77658b50d5cad8dea97c5f4addaa8ff2e2a340858a93a88fdc5544a3116c6e78,4a71d55,f735df1b624dafcd2eb2b6d8deaf415ae5be950d03aa471527a368a79dc3e4a7
hfm_top_TT.lib,"build/hfm_top/final.odb, final.spef",build/signoff/hfm_top,77658b50d5cad8dea97c5f4addaa8ff2e2a340858a93a88fdc5544a3116c6e78,4a71d55,e9a2e2fda9342530ba78fcb9e2d1bf7c7e67a7cfe82e7dd542569e944d3c5032
hfm_top_all_corners.spef,"build/signoff/hfm_top/parasitics/SS.spef, equal to TT.spef and FF.spef",build/signoff/hfm_top,77658b50d5cad8dea97c5f4addaa8ff2e2a340858a93a88fdc5544a3116c6e78,4a71d55,2f101ec8a009fec4dd0339ba73ce21a260ee738b99b04972d4c95c251715d07c
hfm_top_pins.csv,"build/hfm_top/final.odb",build/signoff/hfm_top,77658b50d5cad8dea97c5f4addaa8ff2e2a340858a93a88fdc5544a3116c6e78,4a71d55,a5c2d123c04a40cc3561c8368b6fc1850357a171649e307093e0159584d26a37
register_file.rpt,"build/hfm_tile/final.odb, both levels' SS SPEF",build/signoff/hfm_tile build/signoff/hfm_top,a6ef9d6157973137bf2e261337ecb8645026a27a5961b765059007d9bf7af3a2 77658b50d5cad8dea97c5f4addaa8ff2e2a340858a93a88fdc5544a3116c6e78,4a71d55,c96a597785030bd2f35454676ac980c26603c236954db32cfb33b64fc2812f66
