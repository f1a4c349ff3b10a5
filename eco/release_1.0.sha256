af102d8ee78ec06a7345d740e9c2b28409cfdb431b50dfa9228a2c9fdb1ceebe  zrf_quad/08_finish.def
842c245dfb43b5fe24b29a35a4ff2cf5037296fc2773c7a52be45fd2332723be  zrf_quad/zrf_quad.lef
c8ee18fcc52f6debe1ee8620e10bea256b4802567aeda2a272efea265376f915  zrf_quad/zrf_quad_slow.lib
c439f7585efcefec4735059e86e25c9c12487ca8eb4f613bbd96306b1b358bd1  zrf_quad/zrf_quad_typical.lib
1d14b60b2c79b888d22bf83fd0899188ceb287d94a0f6893812510dd65c67f44  zrf_quad/zrf_quad_fast.lib
c7d98096f4df6b13c31b2787faeae0b32f18832da995572b5d7bcf9dfe03b9e0  zrf_top/08_finish.def
