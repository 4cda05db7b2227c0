file,source,signoff_run,report_sha256,commit,sha256
hfm_tile.func.sdc,"build/hfm_tile/final.odb, constraints/hfm_tile.func.sdc",build/signoff/hfm_tile,dd40ba71d80cb26497c5c98f447ae57071497400707a51ca98c373c6e55143d9,27692b9,517669a2419480cac45a16972feaa27117e674c59d63aa82e61eb27acc800e0d
hfm_tile.gds,"build/hfm_tile/final.gds",build/signoff/hfm_tile,dd40ba71d80cb26497c5c98f447ae57071497400707a51ca98c373c6e55143d9,27692b9,219ae6f7fa739837c4ae08342f115d8992790d8a4302889ec76ac59cf2b4870e
hfm_tile.lef,"build/hfm_tile/hfm_tile.lef",build/signoff/hfm_tile,dd40ba71d80cb26497c5c98f447ae57071497400707a51ca98c373c6e55143d9,27692b9,52aa3cc012309ad8f5bd300cd2eab78fe7cb2cae4e77b380241bd92c468022f5
hfm_tile.shift.sdc,"build/hfm_tile/final.odb, constraints/hfm_tile.shift.sdc",build/signoff/hfm_tile,dd40ba71d80cb26497c5c98f447ae57071497400707a51ca98c373c6e55143d9,27692b9,b4cbb61643ed0e1dbca864198d0399ac94055aba11c029e7e8200f503a8037e2
hfm_tile.v,"build/hfm_tile/final.v",build/signoff/hfm_tile,dd40ba71d80cb26497c5c98f447ae57071497400707a51ca98c373c6e55143d9,27692b9,594b429ef1c2367f0b6d5da9969c8b3c796d7b1b3171ea28864af16a7291c68c
hfm_tile_FF.lib,"build/hfm_tile/hfm_tile_FF.lib",build/signoff/hfm_tile,dd40ba71d80cb26497c5c98f447ae57071497400707a51ca98c373c6e55143d9,27692b9,fe4bb97d528b5510736daf1ce83a8789f16aee3f86ddba862a6171d2628884b9
hfm_tile_SS.lib,"build/hfm_tile/hfm_tile_SS.lib",build/signoff/hfm_tile,dd40ba71d80cb26497c5c98f447ae57071497400707a51ca98c373c6e55143d9,27692b9,ff9fbb7b5e807e98aaaee6ad83e23a1a6cbb9b778a81766475e98528e51f915e
hfm_tile_TT.lib,"build/hfm_tile/hfm_tile_TT.lib",build/signoff/hfm_tile,dd40ba71d80cb26497c5c98f447ae57071497400707a51ca98c373c6e55143d9,27692b9,52172be6893195471d669e695d8c473c4c12c4b569f17f001ef96fd32e5af602
hfm_tile_all_corners.spef,"build/signoff/hfm_tile/parasitics/SS.spef, equal to TT.spef and FF.spef",build/signoff/hfm_tile,dd40ba71d80cb26497c5c98f447ae57071497400707a51ca98c373c6e55143d9,27692b9,dfc3c9eff88b96806b1666919c53e110d58aa59779ae10b412ba93f0af54348b
hfm_tile_pins.csv,"build/hfm_tile/final.odb",build/signoff/hfm_tile,dd40ba71d80cb26497c5c98f447ae57071497400707a51ca98c373c6e55143d9,27692b9,8afe848280afa24cb9c1243ea9708352319190603d2b6c896fb18764b5205b10
hfm_top.func.sdc,"build/hfm_top/final.odb, constraints/hfm_top.func.sdc",build/signoff/hfm_top,d1132a220c62ff2ba82c28c334216d55941b86a232a49da01fdf5cb3d7ee104e,27692b9,88d6952fdfea40551658d1ec7b6f82163c63a39ee565f6deadbbe932b51b485e
hfm_top.gds,"build/hfm_top/final.gds",build/signoff/hfm_top,d1132a220c62ff2ba82c28c334216d55941b86a232a49da01fdf5cb3d7ee104e,27692b9,43880049c12da749f00a6c320292ba169f1252d0ee40c4506389d73ea1150215
hfm_top.lef,"build/hfm_top/final.odb, signoff/hfm_top.toml bumps",build/signoff/hfm_top,d1132a220c62ff2ba82c28c334216d55941b86a232a49da01fdf5cb3d7ee104e,27692b9,452aea435d8986976aa7610888b8d5b0e0389e494324a073c2489ca6ee5cdc9f
hfm_top.shift.sdc,"build/hfm_top/final.odb, constraints/hfm_top.shift.sdc",build/signoff/hfm_top,d1132a220c62ff2ba82c28c334216d55941b86a232a49da01fdf5cb3d7ee104e,27692b9,5e9f723f3a57d96b4c60bf1d2d52c1af660f5be7f82fb5eaf62d891fae701c24
hfm_top.v,"build/hfm_top/final.v",build/signoff/hfm_top,d1132a220c62ff2ba82c28c334216d55941b86a232a49da01fdf5cb3d7ee104e,27692b9,870fa3f9809e6f929f11c45af2849da31e512061bd62649f8675d58131a914ca
hfm_top_FF.lib,"build/hfm_top/final.odb, final.spef",build/signoff/hfm_top,d1132a220c62ff2ba82c28c334216d55941b86a232a49da01fdf5cb3d7ee104e,27692b9,c5557134541ad2806abdc4d125871c770fbe1e41754a4e61e33e9419b7f48533
hfm_top_SS.lib,"build/hfm_top/final.odb, final.spef",build/signoff/hfm_top,d1132a220c62ff2ba82c28c334216d55941b86a232a49da01fdf5cb3d7ee104e,27692b9,044d300c752ddf988a059e1c821e3e07160a0b0e9647e99a9211feca1263d762
hfm_top_TT.lib,"build/hfm_top/final.odb, final.spef",build/signoff/hfm_top,d1132a220c62ff2ba82c28c334216d55941b86a232a49da01fdf5cb3d7ee104e,27692b9,a8ac18b082f11eb495874795aa6c462105ccf4e7fe392a7ea3e8790db4fb1e4e
hfm_top_all_corners.spef,"build/signoff/hfm_top/parasitics/SS.spef, equal to TT.spef and FF.spef",build/signoff/hfm_top,d1132a220c62ff2ba82c28c334216d55941b86a232a49da01fdf5cb3d7ee104e,27692b9,e3937866fdd484e6ac22de3aa492798a01eb2abb53db0345506fcde11b41eb84
hfm_top_pins.csv,"build/hfm_top/final.odb",build/signoff/hfm_top,d1132a220c62ff2ba82c28c334216d55941b86a232a49da01fdf5cb3d7ee104e,27692b9,a5c2d123c04a40cc3561c8368b6fc1850357a171649e307093e0159584d26a37
register_file.rpt,"build/hfm_tile/final.odb, both levels' SS SPEF",build/signoff/hfm_tile build/signoff/hfm_top,dd40ba71d80cb26497c5c98f447ae57071497400707a51ca98c373c6e55143d9 d1132a220c62ff2ba82c28c334216d55941b86a232a49da01fdf5cb3d7ee104e,27692b9,8bae04cae59d599f24c51c9e12a0971b38ee8505562f4b2926c9275d4f5e5595
