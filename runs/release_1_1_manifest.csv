file,source,signoff_run,report_sha256,commit,sha256
hfm_tile.func.sdc,"build/hfm_tile/final.odb, constraints/hfm_tile.func.sdc",build/signoff/hfm_tile,6540e0aaf183da49d029da19ae68874dabcfc672442975e89c8b14f7267ce8c3,d9412a5,e9d3f04dc491294c7fc5cb506918a394c6de1eb7fde999501d0ac6560f0ff355
hfm_tile.gds,"build/hfm_tile/final.gds",build/signoff/hfm_tile,6540e0aaf183da49d029da19ae68874dabcfc672442975e89c8b14f7267ce8c3,d9412a5,98144ab14f8c820c0f3e77e593388beeed686eea3a534a4eceacc92508996f7c
hfm_tile.lef,"build/hfm_tile/hfm_tile.lef",build/signoff/hfm_tile,6540e0aaf183da49d029da19ae68874dabcfc672442975e89c8b14f7267ce8c3,d9412a5,52aa3cc012309ad8f5bd300cd2eab78fe7cb2cae4e77b380241bd92c468022f5
hfm_tile.shift.sdc,"build/hfm_tile/final.odb, constraints/hfm_tile.shift.sdc",build/signoff/hfm_tile,6540e0aaf183da49d029da19ae68874dabcfc672442975e89c8b14f7267ce8c3,d9412a5,97fc6a680fdf64201e3bb46a9eb07d5690e5f78edb19e1ddba70b831e10f6f79
hfm_tile.v,"build/hfm_tile/final.v",build/signoff/hfm_tile,6540e0aaf183da49d029da19ae68874dabcfc672442975e89c8b14f7267ce8c3,d9412a5,b3023d023483fcd2b05e7826c6b4fc3ef27714f91f52a457696ea6299d842a72
hfm_tile_FF.lib,"build/hfm_tile/hfm_tile_FF.lib",build/signoff/hfm_tile,6540e0aaf183da49d029da19ae68874dabcfc672442975e89c8b14f7267ce8c3,d9412a5,56feeb1e1eded26f2ba8b43deb8b40b984c3badabe2f7ce295b8382367ee0fc8
hfm_tile_SS.lib,"build/hfm_tile/hfm_tile_SS.lib",build/signoff/hfm_tile,6540e0aaf183da49d029da19ae68874dabcfc672442975e89c8b14f7267ce8c3,d9412a5,49ea19054794c995a45279c079f3d9d08d07fc11468c34f301145dae06f7c499
hfm_tile_TT.lib,"build/hfm_tile/hfm_tile_TT.lib",build/signoff/hfm_tile,6540e0aaf183da49d029da19ae68874dabcfc672442975e89c8b14f7267ce8c3,d9412a5,b8e5898fd1f0dd68984ead45275243c23e6c4e4ea6171aaf696590d97319d29b
hfm_tile_all_corners.spef,"build/signoff/hfm_tile/parasitics/SS.spef, equal to TT.spef and FF.spef",build/signoff/hfm_tile,6540e0aaf183da49d029da19ae68874dabcfc672442975e89c8b14f7267ce8c3,d9412a5,2f8113701478768482ac1b044a1d111d72ac6c1bb4cfc67f63470ddbb70768af
hfm_tile_pins.csv,"build/hfm_tile/final.odb",build/signoff/hfm_tile,6540e0aaf183da49d029da19ae68874dabcfc672442975e89c8b14f7267ce8c3,d9412a5,8afe848280afa24cb9c1243ea9708352319190603d2b6c896fb18764b5205b10
hfm_top.func.sdc,"build/hfm_top/final.odb, constraints/hfm_top.func.sdc",build/signoff/hfm_top,91a0b7b07eb603ac47754a041f8da11a95584f20d9d4c65e691c11dd6451f421,d9412a5,ee35aee08e7f50a26a0da4b200404f92e57970dee907d157e82565eb80615c04
hfm_top.gds,"build/hfm_top/final.gds",build/signoff/hfm_top,91a0b7b07eb603ac47754a041f8da11a95584f20d9d4c65e691c11dd6451f421,d9412a5,2256cee60c066f32045067479bfebd986fea0aa1da788499321cd2b6134de233
hfm_top.lef,"build/hfm_top/final.odb, signoff/hfm_top.toml bumps",build/signoff/hfm_top,91a0b7b07eb603ac47754a041f8da11a95584f20d9d4c65e691c11dd6451f421,d9412a5,452aea435d8986976aa7610888b8d5b0e0389e494324a073c2489ca6ee5cdc9f
hfm_top.shift.sdc,"build/hfm_top/final.odb, constraints/hfm_top.shift.sdc",build/signoff/hfm_top,91a0b7b07eb603ac47754a041f8da11a95584f20d9d4c65e691c11dd6451f421,d9412a5,a1cffcad9829e0ec1289ad1cd5cd87b85c8d0ac24ae99186d439b7f5d6fa8e48
hfm_top.v,"build/hfm_top/final.v",build/signoff/hfm_top,91a0b7b07eb603ac47754a041f8da11a95584f20d9d4c65e691c11dd6451f421,d9412a5,642c802c2678c488bf17dc55b7db44198576e0c9bafe03b22bca37bba969dd7e
hfm_top_FF.lib,"build/hfm_top/final.odb, final.spef",build/signoff/hfm_top,91a0b7b07eb603ac47754a041f8da11a95584f20d9d4c65e691c11dd6451f421,d9412a5,59047c5d1727efdcedb51d2b4c8422cda1023eab6f68e5f46c42566aa4746b15
hfm_top_SS.lib,"build/hfm_top/final.odb, final.spef",build/signoff/hfm_top,91a0b7b07eb603ac47754a041f8da11a95584f20d9d4c65e691c11dd6451f421,d9412a5,8603903564c522f0aca2c9e96dad1e9d4ce12f445065c6086af2d2ed260212ed
hfm_top_TT.lib,"build/hfm_top/final.odb, final.spef",build/signoff/hfm_top,91a0b7b07eb603ac47754a041f8da11a95584f20d9d4c65e691c11dd6451f421,d9412a5,995ac1689bc746176b8cbe5983e8b999b95295fa1f0c6f1500a6559aefa34cad
hfm_top_all_corners.spef,"build/signoff/hfm_top/parasitics/SS.spef, equal to TT.spef and FF.spef",build/signoff/hfm_top,91a0b7b07eb603ac47754a041f8da11a95584f20d9d4c65e691c11dd6451f421,d9412a5,760671a442b0403c0caa00e48ca0a20ed3b56227fd3313903716965f17a4ede8
hfm_top_pins.csv,"build/hfm_top/final.odb",build/signoff/hfm_top,91a0b7b07eb603ac47754a041f8da11a95584f20d9d4c65e691c11dd6451f421,d9412a5,a5c2d123c04a40cc3561c8368b6fc1850357a171649e307093e0159584d26a37
register_file.rpt,"build/hfm_tile/final.odb, both levels' SS SPEF",build/signoff/hfm_tile build/signoff/hfm_top,6540e0aaf183da49d029da19ae68874dabcfc672442975e89c8b14f7267ce8c3 91a0b7b07eb603ac47754a041f8da11a95584f20d9d4c65e691c11dd6451f421,d9412a5,1a525f442d68eff9f4e5d666ba12232a15e3f1b7a519814d0d7f2fd120264b90
