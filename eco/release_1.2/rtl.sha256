# SHA-256 of the RTL of release 1.2 (commit dfbf4fe), written by: git archive dfbf4fe rtl | tar -x; sha256sum rtl/*.sv
f861a03c3dad86455cb286a544f93dd276ad0c943bd4df2a0b93adc75a37d2b1  rtl/beardfish_dec.sv
dcda1fe5eb18f3f9214e335b6f8854bc81c6e1a8311ebac08a8e58f7eb12771c  rtl/dec_afifo.sv
545391c1504f35ea0ade3ce4cd21ce926173cd1c837af36392612e9ce87df5e4  rtl/dec_cic.sv
b42ae39cb88cde24bd6d4148f76fb8409fa59abbcc51e3a5ed0bbf59820732ee  rtl/dec_comp.sv
ccf2538e24e4c75500114948aa29262a0bf5c6d8a34344712f6a086eda79c869  rtl/dec_ctrn.sv
5d50d9e91b4526226e1805bf492f9f106fc9a5033034bcfa935a4aebe5116a79  rtl/dec_icg.sv
9d684e642da26498e95267bd613ea01cad722fb63124f83f3e682d1f57047ba8  rtl/dec_ingress.sv
ec7c396459e7cedfcf0ad333506bf8e0624e45c2b5bb68e6042e76fe229c9bbe  rtl/dec_mac_array.sv
cfb2f558f59a294d5eed1a757b07f477cc77cbdc536487a6bb688743ba4716c1  rtl/dec_mac_lane.sv
7f24060c3bb209bfa31259512e51be2a0d10d66f53b59a8b8dcb798c74876085  rtl/dec_out.sv
9f4e8fd93211e46edf9f58cda91d3d10afa7791c23a07f84560bdd4b1afdc84a  rtl/dec_rst_sync.sv
29a37e6613c2020dcef5b931d51a9fe4724c104ca2331c56870ec835bdddc212  rtl/dec_sram.sv
3ef5c89d2bb8292aeb217b64dc8db7e1d3650ba5b822431ec342cd69ebbe7e35  rtl/dec_sync.sv
